// Paired-carrier echo canceller

module pcec
  import pcec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,

  input  logic rep_valid,
  input  logic [9:0] rep_i,
  input  logic [9:0] rep_q,
  output logic rep_ready,

  output logic dly_valid,
  output logic [23:0] dly_value,

  output logic can_valid,
  output logic [11:0] can_i,
  output logic [11:0] can_q,

  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [7:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  pcec_reset_sync u_core_reset (
    .clk(clk),
    .arst_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  pcec_reset_sync u_apb_reset (
    .clk(pclk),
    .arst_n(presetn),
    .test_mode(test_mode),
    .rst_n(apb_rst_n)
  );

  // scan chains are stitched after placement
  assign scan_out = 4'b0000;

  // received samples
  logic smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic smp_drop;

  pcec_rx_in u_rx_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rx_valid(rx_valid),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_drop(smp_drop)
  );

  // replica input
  logic rep_enable;
  logic rep_flush;
  logic rep_pop;
  logic head_valid;
  logic [9:0] head_i;
  logic [9:0] head_q;
  logic replica_pair;

  pcec_rep_in u_rep_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rep_valid(rep_valid),
    .rep_i(rep_i),
    .rep_q(rep_q),
    .rep_ready(rep_ready),
    .enable(rep_enable),
    .flush(rep_flush),
    .pop(rep_pop),
    .head_valid(head_valid),
    .head_i(head_i),
    .head_q(head_q),
    .pair_valid(replica_pair)
  );

  // feature extractors
  config_t active_config;
  config_t acquisition_config;
  logic feat_clear;
  logic feat_in_valid;
  logic rx_diff_valid;
  logic [7:0] rx_diff_i;
  logic [7:0] rx_diff_q;
  logic rx_feat_valid;
  logic [7:0] rx_feat_i;
  logic [7:0] rx_feat_q;
  logic rep_diff_valid;
  logic [7:0] rep_diff_i;
  logic [7:0] rep_diff_q;
  logic rep_feat_valid;
  logic [7:0] rep_feat_i;
  logic [7:0] rep_feat_q;
  logic [11:0] rx_raw_i;
  logic [11:0] rx_raw_q;
  logic [11:0] rep_raw_i;
  logic [11:0] rep_raw_q;

  pcec_feature u_feat_rx (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(feat_clear),
    .in_valid(feat_in_valid),
    .in_i(smp_i),
    .in_q(smp_q),
    .frame_log2(acquisition_config.frame_log2),
    .dshift(acquisition_config.rx_dshift),
    .fshift(acquisition_config.rx_fshift),
    .raw_i(rx_raw_i),
    .raw_q(rx_raw_q),
    .diff_valid(rx_diff_valid),
    .diff_i(rx_diff_i),
    .diff_q(rx_diff_q),
    .feat_valid(rx_feat_valid),
    .feat_i(rx_feat_i),
    .feat_q(rx_feat_q)
  );

  pcec_feature u_feat_rep (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(feat_clear),
    .in_valid(feat_in_valid),
    .in_i({head_i, 2'b00}),
    .in_q({head_q, 2'b00}),
    .frame_log2(acquisition_config.frame_log2),
    .dshift(acquisition_config.rep_dshift),
    .fshift(acquisition_config.rep_fshift),
    .raw_i(rep_raw_i),
    .raw_q(rep_raw_q),
    .diff_valid(rep_diff_valid),
    .diff_i(rep_diff_i),
    .diff_q(rep_diff_q),
    .feat_valid(rep_feat_valid),
    .feat_i(rep_feat_i),
    .feat_q(rep_feat_q)
  );

  // correlator
  logic corr_clear;
  logic corr_fine;
  logic corr_accumulating;
  logic coarse_done;
  logic [16:0] coarse_peak_mag;
  logic [10:0] coarse_peak_bin;
  logic [27:0] coarse_mag_sum;
  logic fine_last;
  logic fine_done;
  logic seed_raw_rd;
  logic [8:0] seed_rx_addr;
  logic [8:0] seed_rep_addr;
  logic [11:0] seed_rx_i;
  logic [11:0] seed_rx_q;
  logic [9:0] seed_rep_i;
  logic [9:0] seed_rep_q;
  logic corr_rd_req;
  logic [6:0] corr_rd_tau;
  logic corr_rd_valid;
  logic [15:0] corr_rd_i;
  logic [15:0] corr_rd_q;
  logic corr_saturated;

  pcec_corr u_corr (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(corr_clear),
    .fine(corr_fine),
    .frame_log2(acquisition_config.frame_log2),
    .coarse_k(acquisition_config.coarse_k),
    .fine_l(acquisition_config.fine_l),
    .coarse_pshift(acquisition_config.coarse_pshift),
    .fine_pshift(acquisition_config.fine_pshift),
    .feat_valid(rx_feat_valid),
    .feat_rx_i(rx_feat_i),
    .feat_rx_q(rx_feat_q),
    .feat_rep_i(rep_feat_i),
    .feat_rep_q(rep_feat_q),
    .diff_valid(rx_diff_valid),
    .diff_rx_i(rx_diff_i),
    .diff_rx_q(rx_diff_q),
    .diff_rep_i(rep_diff_i),
    .diff_rep_q(rep_diff_q),
    .raw_rx_i(rx_raw_i),
    .raw_rx_q(rx_raw_q),
    .raw_rep_i(rep_raw_i[11:2]),
    .raw_rep_q(rep_raw_q[11:2]),
    .accumulating(corr_accumulating),
    .coarse_done(coarse_done),
    .coarse_peak_mag(coarse_peak_mag),
    .coarse_peak_bin(coarse_peak_bin),
    .coarse_mag_sum(coarse_mag_sum),
    .fine_last(fine_last),
    .fine_done(fine_done),
    .raw_rd(seed_raw_rd),
    .raw_rd_rx_addr(seed_rx_addr),
    .raw_rd_rep_addr(seed_rep_addr),
    .seed_rx_i(seed_rx_i),
    .seed_rx_q(seed_rx_q),
    .seed_rep_i(seed_rep_i),
    .seed_rep_q(seed_rep_q),
    .rd_req(corr_rd_req),
    .rd_tau(corr_rd_tau),
    .rd_valid(corr_rd_valid),
    .rd_i(corr_rd_i),
    .rd_q(corr_rd_q),
    .saturated(corr_saturated)
  );

  // canceller
  logic line_push;
  logic nco_load;
  logic [23:0] seed_frequency;
  logic seed_start;
  logic seed_stop;
  logic [6:0] seed_tau;
  logic seed_ready;
  logic [17:0] seed_gain_i;
  logic [17:0] seed_gain_q;

  // frequency and gain seed
  pcec_seed u_seed (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(seed_start),
    .stop(seed_stop),
    .tau(seed_tau),
    .fine_l(acquisition_config.fine_l),
    .cursor(acquisition_config.cursor),
    .raw_rd(seed_raw_rd),
    .raw_rd_rx_addr(seed_rx_addr),
    .raw_rd_rep_addr(seed_rep_addr),
    .seed_rx_i(seed_rx_i),
    .seed_rx_q(seed_rx_q),
    .seed_rep_i(seed_rep_i),
    .seed_rep_q(seed_rep_q),
    .ready(seed_ready),
    .word(seed_frequency),
    .gain_i(seed_gain_i),
    .gain_q(seed_gain_q)
  );
  logic seed_load;
  logic [2:0] seed_frac;
  logic cancel_on;
  logic [23:0] track_frequency;
  logic walk_allow_later;
  logic walk_allow_earlier;
  logic tracking;
  logic walk_step;
  logic walk_later;
  logic walk_hold;
  logic walk_second;
  logic [17:0] walk_status;

  pcec_canceller u_canceller (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .line_push(line_push),
    .push_i(head_i),
    .push_q(head_q),
    .nco_load(nco_load),
    .seed_frequency(seed_frequency),
    .seed_load(seed_load),
    .seed_cursor(acquisition_config.cursor),
    .seed_frac(seed_frac),
    .seed_gain_i(seed_gain_i),
    .seed_gain_q(seed_gain_q),
    .cancel_on(cancel_on),
    .mu_shift(active_config.mu_shift),
    .ft_shift(active_config.ft_shift),
    .ft_enable(active_config.ft_enable),
    .frequency(track_frequency),
    .walk_enable(active_config.walk_enable),
    .walk_allow_later(walk_allow_later),
    .walk_allow_earlier(walk_allow_earlier),
    .replica_pair(replica_pair),
    .tracking(tracking),
    .walk_step(walk_step),
    .walk_later(walk_later),
    .walk_hold(walk_hold),
    .walk_second(walk_second),
    .walk_status(walk_status),
    .can_valid(can_valid),
    .can_i(can_i),
    .can_q(can_q)
  );

  // sequencer
  logic cmd_start;
  logic cmd_abort;
  logic start_waiting;
  logic event_track;
  logic event_error;
  status_t core_status;

  pcec_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .active_config(active_config),
    .cfg(acquisition_config),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .smp_valid(smp_valid),
    .smp_drop(smp_drop),
    .rep_enable(rep_enable),
    .rep_flush(rep_flush),
    .rep_pop(rep_pop),
    .head_valid(head_valid),
    .dly_valid(dly_valid),
    .dly_value(dly_value),
    .feat_clear(feat_clear),
    .feat_in_valid(feat_in_valid),
    .corr_clear(corr_clear),
    .corr_fine(corr_fine),
    .corr_accumulating(corr_accumulating),
    .coarse_done(coarse_done),
    .coarse_peak_mag(coarse_peak_mag),
    .coarse_peak_bin(coarse_peak_bin),
    .coarse_mag_sum(coarse_mag_sum),
    .fine_last(fine_last),
    .fine_done(fine_done),
    .corr_rd_req(corr_rd_req),
    .corr_rd_tau(corr_rd_tau),
    .corr_rd_valid(corr_rd_valid),
    .corr_rd_i(corr_rd_i),
    .corr_rd_q(corr_rd_q),
    .corr_saturated(corr_saturated),
    .line_push(line_push),
    .seed_start(seed_start),
    .seed_stop(seed_stop),
    .seed_tau(seed_tau),
    .seed_ready(seed_ready),
    .seed_gain_i(seed_gain_i),
    .seed_gain_q(seed_gain_q),
    .nco_load(nco_load),
    .seed_load(seed_load),
    .seed_frac(seed_frac),
    .cancel_on(cancel_on),
    .track_frequency(track_frequency),
    .walk_step(walk_step),
    .walk_later(walk_later),
    .walk_hold(walk_hold),
    .walk_second(walk_second),
    .walk_status(walk_status),
    .walk_allow_later(walk_allow_later),
    .walk_allow_earlier(walk_allow_earlier),
    .tracking(tracking),
    .start_waiting(start_waiting),
    .status(core_status),
    .event_track(event_track),
    .event_error(event_error)
  );

  // register file and crossings
  pcec_apb_regs u_apb_regs (
    .pclk(pclk),
    .prst_n(apb_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .active_config(active_config),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .start_waiting(start_waiting),
    .core_status(core_status),
    .event_track(event_track),
    .event_error(event_error)
  );

endmodule
