// Four-lane delay correlator

module pcec_corr (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic fine,
  input  logic [2:0] frame_log2,
  input  logic [15:0] coarse_k,
  input  logic [15:0] fine_l,
  input  logic [3:0] coarse_pshift,
  input  logic [3:0] fine_pshift,
  input  logic feat_valid,
  input  logic [7:0] feat_rx_i,
  input  logic [7:0] feat_rx_q,
  input  logic [7:0] feat_rep_i,
  input  logic [7:0] feat_rep_q,
  input  logic diff_valid,
  input  logic [7:0] diff_rx_i,
  input  logic [7:0] diff_rx_q,
  input  logic [7:0] diff_rep_i,
  input  logic [7:0] diff_rep_q,
  input  logic [11:0] raw_rx_i,
  input  logic [11:0] raw_rx_q,
  input  logic [9:0] raw_rep_i,
  input  logic [9:0] raw_rep_q,
  output logic accumulating,
  output logic coarse_done,
  output logic [16:0] coarse_peak_mag,
  output logic [10:0] coarse_peak_bin,
  output logic [27:0] coarse_mag_sum,
  output logic fine_last,
  output logic fine_done,
  input  logic raw_rd,
  input  logic [8:0] raw_rd_rx_addr,
  input  logic [8:0] raw_rd_rep_addr,
  output logic [11:0] seed_rx_i,
  output logic [11:0] seed_rx_q,
  output logic [9:0] seed_rep_i,
  output logic [9:0] seed_rep_q,
  input  logic rd_req,
  input  logic [6:0] rd_tau,
  output logic rd_valid,
  output logic [15:0] rd_i,
  output logic [15:0] rd_q,
  output logic saturated
);

  localparam logic [2:0] STAGE_IDLE = 3'd0;
  localparam logic [2:0] STAGE_FILL = 3'd1;
  localparam logic [2:0] STAGE_SWEEP = 3'd2;
  localparam logic [2:0] STAGE_WARM = 3'd3;
  localparam logic [2:0] STAGE_PASS = 3'd4;

  // size the history, B bins a lane and N = 4 B entries
  logic [3:0] block_log2;
  logic [8:0] block_mask;
  logic [10:0] entry_mask;
  logic [8:0] column_mask;

  assign block_log2 = 4'(frame_log2) + 4'd4;
  assign block_mask = 9'((10'd1 << block_log2) - 10'd1);
  assign entry_mask = fine ? 11'h7ff : 11'((12'd4 << block_log2) - 12'd1);
  assign column_mask = fine ? 9'd7 : block_mask;

  function automatic logic [1:0] entry_bank(input logic [10:0] entry, input logic fine_mode, input logic [3:0] shift);
    return fine_mode ? entry[4:3] : 2'(entry >> shift);
  endfunction

  // unit clock, gated while the correlator rests
  logic unit_clk;

  // count frames, samples and passes
  logic start;
  logic wr_pending;
  logic count_clk;
  logic count_enable;
  logic [2:0] stage;
  logic [10:0] hist;
  logic [15:0] left;
  logic [1:0] pass;
  logic pass_first;
  logic left_last;
  logic start_run;
  logic start_first;
  logic start_track;
  logic start_final;

  assign start = (stage != STAGE_IDLE) && (fine ? diff_valid : feat_valid);
  assign left_last = left[15:1] == 15'd0;
  assign count_enable = clear | start | wr_pending;

  always_comb begin
    start_run = 1'b0;
    start_first = 1'b0;
    start_track = 1'b0;
    start_final = 1'b0;
    case (stage)
      STAGE_FILL: begin
        start_run = hist == entry_mask;
        start_first = 1'b1;
        start_track = left_last;
        start_final = left_last;
      end
      STAGE_SWEEP: begin
        start_run = 1'b1;
        start_track = left_last;
        start_final = left_last;
      end
      STAGE_PASS: begin
        start_run = 1'b1;
        start_first = pass_first;
        start_final = left_last && pass == 2'd3;
      end
      default: begin
      end
    endcase
    start_run = start_run & start;
  end

  assign fine_last = start_run & start_final & fine;

  pcec_icg u_icg_count (
    .clk(unit_clk),
    .enable(count_enable),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
      hist <= '0;
      left <= '0;
      pass <= '0;
      pass_first <= 1'b0;
      accumulating <= 1'b0;
    end else if (clear) begin
      stage <= fine ? STAGE_WARM : STAGE_FILL;
      hist <= '0;
      left <= fine ? 16'd128 : coarse_k;
      pass <= '0;
      pass_first <= 1'b1;
      accumulating <= 1'b0;
    end else if (start) begin
      case (stage)
        STAGE_FILL: begin
          if (start_run) begin
            stage <= left_last ? STAGE_IDLE : STAGE_SWEEP;
            left <= left - 16'd1;
            accumulating <= 1'b1;
          end
        end
        STAGE_SWEEP: begin
          stage <= left_last ? STAGE_IDLE : STAGE_SWEEP;
          left <= left - 16'd1;
        end
        STAGE_WARM: begin
          if (left_last) begin
            stage <= STAGE_PASS;
            left <= fine_l;
          end else begin
            left <= left - 16'd1;
          end
        end
        default: begin
          pass_first <= left_last;
          if (left_last) begin
            stage <= (pass == 2'd3) ? STAGE_IDLE : STAGE_PASS;
            left <= fine_l;
            pass <= pass + 2'd1;
          end else begin
            left <= left - 16'd1;
          end
        end
      endcase
    end else begin
      hist <= (hist + 11'd1) & entry_mask;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_pending <= 1'b0;
    end else begin
      wr_pending <= start & !clear;
    end
  end

  // capture the operands of a frame or sample
  logic operand_clk;
  logic [15:0] rx_data;
  logic [15:0] rep_data;

  pcec_icg u_icg_operand (
    .clk(unit_clk),
    .enable(start),
    .scan_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    rx_data <= fine ? {diff_rx_i, diff_rx_q} : {feat_rx_i, feat_rx_q};
    rep_data <= fine ? {diff_rep_i, diff_rep_q} : {feat_rep_i, feat_rep_q};
  end

  // generate B steps a frame or 8 a sample
  logic generate_clk;
  logic gen_active;
  logic [8:0] gen_column;
  logic [10:0] gen_entry;
  logic run_first;
  logic run_track;
  logic run_final;
  logic [1:0] run_pass;
  logic next_valid;
  logic [8:0] next_column;
  logic [10:0] next_entry;
  logic next_first;
  logic next_track;
  logic next_final;
  logic [1:0] next_pass;
  logic next_last_column;
  logic [1:0] next_rotation;

  assign next_valid = start_run | gen_active;
  assign next_column = start_run ? 9'd0 : gen_column;
  assign next_entry = start_run ? (hist - 11'({pass, 5'd0})) : gen_entry;
  assign next_first = start_run ? start_first : run_first;
  assign next_track = start_run ? start_track : run_track;
  assign next_final = start_run ? start_final : run_final;
  assign next_pass = start_run ? pass : run_pass;
  assign next_last_column = next_column == column_mask;
  assign next_rotation = raw_rd ? 2'd0 : entry_bank(next_entry, fine, block_log2);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end else begin
      gen_active <= next_valid & !next_last_column & !clear;
    end
  end

  pcec_icg u_icg_generate (
    .clk(unit_clk),
    .enable(next_valid),
    .scan_en(scan_en),
    .gclk(generate_clk)
  );

  always_ff @(posedge generate_clk) begin
    gen_column <= next_column + 9'd1;
    gen_entry <= (next_entry - 11'd1) & entry_mask;
    run_first <= next_first;
    run_track <= next_track;
    run_final <= next_final;
    run_pass <= next_pass;
  end

  // Step pipeline. R0 reads the banks, R2 rotates and reads the accumulators,
  // R3 multiplies, R4 adds and R5 writes back.
  logic [5:0] valid;
  logic [2:0][1:0] rotation;
  logic [2:0] bypass;
  logic [5:0] head;
  logic [4:0] first;
  logic [5:0] track;
  logic [5:0] final_step;
  logic [5:0][8:0] address;
  logic [3:0][8:0] bank_rd_addr;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], next_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    rotation <= {rotation[1:0], next_rotation};
    bypass <= {bypass[1:0], next_column == 9'd0 && next_pass == 2'd0 && !raw_rd};
    head <= {head[4:0], next_column == 9'd0};
    first <= {first[3:0], next_first};
    track <= {track[4:0], next_track};
    final_step <= {final_step[4:0], next_final & next_last_column};
    address <= {address[4:0], fine ? {4'd0, next_pass, next_column[2:0]} : next_column};
  end

  // In the fine stage a lane whose entry lies in an earlier 32-sample row
  // reads its bank one row lower. The rows form a ring of eight in addresses
  // 0 to 63. A seed read takes the raw received sample from banks 0 and 1 and
  // the raw replica sample from banks 2 and 3.
  always_ff @(posedge unit_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (raw_rd) begin
        bank_rd_addr[bank] <= bank < 2 ? raw_rd_rx_addr : raw_rd_rep_addr;
      end else if (fine) begin
        bank_rd_addr[bank] <= {3'd0, next_entry[7:5] - 3'(next_rotation < 2'(bank)), next_entry[2:0]};
      end else begin
        bank_rd_addr[bank] <= next_entry[8:0] & block_mask;
      end
    end
  end

  // pipe the seed reads past the lanes, which they leave alone
  logic [2:0] raw_stage;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_stage <= '0;
    end else begin
      raw_stage <= {raw_stage[1:0], raw_rd};
    end
  end

  // Write the new entry in sweep cycle 1, a cycle after its address was read
  // in sweep cycle 0. Lane 0 takes the entry from rep_data instead.
  logic [3:0] bank_wr_en;
  logic [8:0] bank_wr_addr;
  logic [1:0] hist_bank;

  assign hist_bank = entry_bank(hist, fine, block_log2);

  // In the fine stage the raw samples of n go to all banks in slot 0, at
  // (n - E) mod 512 with E = 128 + 4 L, unless that falls into the ring below 64.
  logic [8:0] raw_offset;
  logic [8:0] raw_wr_addr;
  logic raw_wr_start;
  logic raw_writing;

  assign raw_offset = {7'd96 - fine_l[6:0], 2'b00};
  assign raw_wr_addr = hist[8:0] + raw_offset;
  assign raw_wr_start = start & fine & (raw_wr_addr[8:6] != 3'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en <= '0;
      raw_writing <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_wr_en[bank] <= (wr_pending && !clear && hist_bank == 2'(bank)) || (raw_wr_start && !clear);
      end
      raw_writing <= raw_wr_start && !clear;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start & fine) begin
      bank_wr_addr <= raw_wr_addr;
    end else if (fine) begin
      bank_wr_addr <= {3'd0, hist[7:5], hist[2:0]};
    end else begin
      bank_wr_addr <= hist[8:0] & block_mask;
    end
  end

  logic [15:0] bank0_wr_data;
  logic [15:0] bank1_wr_data;
  logic [15:0] bank2_wr_data;
  logic [15:0] bank3_wr_data;

  assign bank0_wr_data = raw_writing ? {4'd0, raw_rx_i} : rep_data;
  assign bank1_wr_data = raw_writing ? {4'd0, raw_rx_q} : rep_data;
  assign bank2_wr_data = raw_writing ? {6'd0, raw_rep_i} : rep_data;
  assign bank3_wr_data = raw_writing ? {6'd0, raw_rep_q} : rep_data;

  // read and write the replica banks
  logic [15:0] bank0_data;
  logic [15:0] bank1_data;
  logic [15:0] bank2_data;
  logic [15:0] bank3_data;

  pcec_rep_ram u_bank0 (
    .clk(unit_clk),
    .rd_en(valid[0] | raw_stage[0]),
    .rd_addr(bank_rd_addr[0]),
    .rd_data(bank0_data),
    .wr_en(bank_wr_en[0]),
    .wr_addr(bank_wr_addr),
    .wr_data(bank0_wr_data)
  );

  pcec_rep_ram u_bank1 (
    .clk(unit_clk),
    .rd_en(valid[0] | raw_stage[0]),
    .rd_addr(bank_rd_addr[1]),
    .rd_data(bank1_data),
    .wr_en(bank_wr_en[1]),
    .wr_addr(bank_wr_addr),
    .wr_data(bank1_wr_data)
  );

  pcec_rep_ram u_bank2 (
    .clk(unit_clk),
    .rd_en(valid[0] | raw_stage[0]),
    .rd_addr(bank_rd_addr[2]),
    .rd_data(bank2_data),
    .wr_en(bank_wr_en[2]),
    .wr_addr(bank_wr_addr),
    .wr_data(bank2_wr_data)
  );

  pcec_rep_ram u_bank3 (
    .clk(unit_clk),
    .rd_en(valid[0] | raw_stage[0]),
    .rd_addr(bank_rd_addr[3]),
    .rd_data(bank3_data),
    .wr_en(bank_wr_en[3]),
    .wr_addr(bank_wr_addr),
    .wr_data(bank3_wr_data)
  );

  // rotate the bank data to the lanes
  logic [15:0] lane0_replica;
  logic [15:0] lane1_replica;
  logic [15:0] lane2_replica;
  logic [15:0] lane3_replica;

  pcec_rotator u_rotator (
    .clk(unit_clk),
    .scan_en(scan_en),
    .capture(valid[1] | raw_stage[1]),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .bank2_data(bank2_data),
    .bank3_data(bank3_data),
    .rotate(valid[2] | raw_stage[2]),
    .rotation(rotation[2]),
    .bypass(bypass[2]),
    .bypass_data(rep_data),
    .lane0_data(lane0_replica),
    .lane1_data(lane1_replica),
    .lane2_data(lane2_replica),
    .lane3_data(lane3_replica)
  );

  // Seed reads use rotation 0, so lane 0 holds bank 0, lane 3 bank 1, lane 2
  // bank 2 and lane 1 bank 3.
  assign seed_rx_i = lane0_replica[11:0];
  assign seed_rx_q = lane3_replica[11:0];
  assign seed_rep_i = lane2_replica[9:0];
  assign seed_rep_q = lane1_replica[9:0];

  // hold the received operand for the sweep
  logic received_clk;
  logic [15:0] received;

  pcec_icg u_icg_received (
    .clk(unit_clk),
    .enable(valid[2] & head[2]),
    .scan_en(scan_en),
    .gclk(received_clk)
  );

  always_ff @(posedge received_clk) begin
    received <= rx_data;
  end

  // share the accumulator read port with the readout
  logic [3:0] acc_rd_en;
  logic [8:0] acc_rd_addr;
  logic [3:0] tau_lane;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tau_lane[lane] = rd_tau[4:3] == 2'(lane);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rd_en <= '0;
    end else if (rd_req) begin
      acc_rd_en <= tau_lane;
    end else begin
      acc_rd_en <= {4{valid[1] & !first[1] & !clear}};
    end
  end

  always_ff @(posedge unit_clk) begin
    acc_rd_addr <= rd_req ? {4'd0, rd_tau[6:5], rd_tau[2:0]} : address[1];
  end

  // correlate in four lanes
  logic [3:0] pshift;
  logic [3:0] pshift_next;
  logic [14:0] dither_mask;
  logic [31:0] lane0_acc;
  logic [31:0] lane1_acc;
  logic [31:0] lane2_acc;
  logic [31:0] lane3_acc;
  logic [3:0] lane_saturated;
  logic [15:0] lane0_mag;
  logic [15:0] lane1_mag;
  logic [15:0] lane2_mag;
  logic [15:0] lane3_mag;

  // register the product shift of the stage and its dither mask
  assign pshift_next = fine ? fine_pshift : coarse_pshift;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pshift <= '0;
      dither_mask <= '0;
    end else begin
      pshift <= pshift_next;
      dither_mask <= 15'((16'd1 << pshift_next) - 16'd1);
    end
  end

  pcec_lane #(
    .SEED(32'h1D872B41)
  ) u_lane0 (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seed(clear),
    .received(received),
    .replica(lane0_replica),
    .multiply(valid[3]),
    .shift(pshift),
    .dither_mask(dither_mask),
    .accumulate(valid[4]),
    .first(first[4]),
    .acc_rd_en(acc_rd_en[0]),
    .acc_rd_addr(acc_rd_addr),
    .acc_wr_en(valid[5]),
    .acc_wr_addr(address[5]),
    .acc_data(lane0_acc),
    .saturated(lane_saturated[0]),
    .magnitude(lane0_mag)
  );

  pcec_lane #(
    .SEED(32'h1D872B42)
  ) u_lane1 (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seed(clear),
    .received(received),
    .replica(lane1_replica),
    .multiply(valid[3]),
    .shift(pshift),
    .dither_mask(dither_mask),
    .accumulate(valid[4]),
    .first(first[4]),
    .acc_rd_en(acc_rd_en[1]),
    .acc_rd_addr(acc_rd_addr),
    .acc_wr_en(valid[5]),
    .acc_wr_addr(address[5]),
    .acc_data(lane1_acc),
    .saturated(lane_saturated[1]),
    .magnitude(lane1_mag)
  );

  pcec_lane #(
    .SEED(32'h1D872B43)
  ) u_lane2 (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seed(clear),
    .received(received),
    .replica(lane2_replica),
    .multiply(valid[3]),
    .shift(pshift),
    .dither_mask(dither_mask),
    .accumulate(valid[4]),
    .first(first[4]),
    .acc_rd_en(acc_rd_en[2]),
    .acc_rd_addr(acc_rd_addr),
    .acc_wr_en(valid[5]),
    .acc_wr_addr(address[5]),
    .acc_data(lane2_acc),
    .saturated(lane_saturated[2]),
    .magnitude(lane2_mag)
  );

  pcec_lane #(
    .SEED(32'h1D872B44)
  ) u_lane3 (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seed(clear),
    .received(received),
    .replica(lane3_replica),
    .multiply(valid[3]),
    .shift(pshift),
    .dither_mask(dither_mask),
    .accumulate(valid[4]),
    .first(first[4]),
    .acc_rd_en(acc_rd_en[3]),
    .acc_rd_addr(acc_rd_addr),
    .acc_wr_en(valid[5]),
    .acc_wr_addr(address[5]),
    .acc_data(lane3_acc),
    .saturated(lane_saturated[3]),
    .magnitude(lane3_mag)
  );

  // track the coarse peak
  pcec_peak u_peak (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(clear),
    .frame_log2(frame_log2),
    .track(valid[5] & track[5]),
    .track_first(head[5]),
    .track_last(final_step[5]),
    .column(address[5]),
    .lane0_mag(lane0_mag),
    .lane1_mag(lane1_mag),
    .lane2_mag(lane2_mag),
    .lane3_mag(lane3_mag),
    .done(coarse_done),
    .peak_mag(coarse_peak_mag),
    .peak_bin(coarse_peak_bin),
    .mag_sum(coarse_mag_sum)
  );

  // flag completion and saturation
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_done <= 1'b0;
      saturated <= 1'b0;
    end else if (clear) begin
      fine_done <= 1'b0;
      saturated <= 1'b0;
    end else begin
      fine_done <= valid[5] & final_step[5] & fine;
      saturated <= saturated | (valid[5] & |lane_saturated);
    end
  end

  // read the fine sums back
  logic [3:1] rd_stage;
  logic [3:1][1:0] rd_lane;
  logic rd_clk;
  logic [31:0] rd_word;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_stage <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_stage <= {rd_stage[2:1], rd_req};
      rd_valid <= rd_stage[3];
    end
  end

  always_ff @(posedge unit_clk) begin
    rd_lane <= {rd_lane[2:1], rd_tau[4:3]};
  end

  always_comb begin
    case (rd_lane[3])
      2'd0: rd_word = lane0_acc;
      2'd1: rd_word = lane1_acc;
      2'd2: rd_word = lane2_acc;
      default: rd_word = lane3_acc;
    endcase
  end

  pcec_icg u_icg_read (
    .clk(unit_clk),
    .enable(rd_stage[3]),
    .scan_en(scan_en),
    .gclk(rd_clk)
  );

  always_ff @(posedge rd_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_i <= '0;
      rd_q <= '0;
    end else begin
      rd_i <= rd_word[31:16];
      rd_q <= rd_word[15:0];
    end
  end

  // Gate the whole correlator while it rests: no CLEAR, step, seed read or
  // readout, no step, read or write flag set, and two cycles since, which
  // clear the flags behind them (fine_done, rd_valid, the lanes' read and
  // saturation flags and the peak flags). No register of the unit changes
  // then. Step tags, SRAM addresses and the product shift keep their last
  // values, which are read only behind a valid bit loaded with them. The
  // SRAMs take this clock too, since every read and write enable of theirs
  // (valid, raw_stage, bank_wr_en, acc_rd_en) is a term of active.
  logic active;
  logic [1:0] linger;
  logic busy;

  assign active = clear | start | raw_rd | rd_req | wr_pending | gen_active | (|valid) | (|raw_stage)
    | (|rd_stage) | (|bank_wr_en) | raw_writing | (|acc_rd_en);
  assign busy = active | (|linger);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      linger <= '0;
    end else begin
      linger <= {linger[0], active};
    end
  end

  pcec_icg u_icg_unit (
    .clk(clk),
    .enable(busy),
    .scan_en(scan_en),
    .gclk(unit_clk)
  );

endmodule
