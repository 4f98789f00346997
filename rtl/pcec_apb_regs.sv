// APB register file

module pcec_apb_regs
  import pcec_pkg::*;
(
  input  logic pclk,
  input  logic prst_n,
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [7:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,
  output config_t active_config,
  output logic cmd_start,
  output logic cmd_abort,
  input  logic start_waiting,
  input  status_t core_status,
  input  logic event_track,
  input  logic event_error
);

  // register words
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_STATUS = 6'h02;
  localparam logic [5:0] WORD_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] WORD_IRQ_STATUS = 6'h04;
  localparam logic [5:0] WORD_ACQ_CFG = 6'h05;
  localparam logic [5:0] WORD_ACQ_LEN = 6'h06;
  localparam logic [5:0] WORD_BASE_DELAY = 6'h07;
  localparam logic [5:0] WORD_SHIFTS = 6'h08;
  localparam logic [5:0] WORD_CANCEL_CFG = 6'h09;
  localparam logic [5:0] WORD_CORE_STATE = 6'h10;
  localparam logic [5:0] WORD_COARSE_RES = 6'h11;
  localparam logic [5:0] WORD_FINE_RES = 6'h12;
  localparam logic [5:0] WORD_FINAL_DELAY = 6'h13;
  localparam logic [5:0] WORD_FREQ = 6'h14;
  localparam logic [5:0] WORD_ERR_COUNTS = 6'h15;
  localparam logic [5:0] WORD_WALK = 6'h16;
  localparam logic [5:0] WORD_SEED_I = 6'h17;
  localparam logic [5:0] WORD_SEED_Q = 6'h18;

  localparam logic [31:0] ID_VALUE = 32'h5043_4543;

  // commands, in CTRL and STATUS bit order
  localparam int COMMAND_START = 0;
  localparam int COMMAND_ABORT = 1;
  localparam int COMMAND_UPDATE = 2;

  // Clock gates of reset registers stay open during reset, so they also take their reset values on clock edges.
  logic in_reset;

  assign in_reset = ~prst_n;

  // crossings into pclk
  logic core_reset_flag;
  logic core_reset_seen;
  logic [2:0] command_ack;
  logic [2:0] command_ack_sync;
  logic [1:0] status_ack;
  logic [1:0] status_ack_sync;

  pcec_sync u_core_reset_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .d(core_reset_flag),
    .q(core_reset_seen)
  );

  // The clk-domain registers are unavailable while that domain is in reset
  // and until their first copy after a reset of either domain has landed.
  logic copy_stale;
  logic core_unavailable;

  assign core_unavailable = core_reset_seen | copy_stale;

  // presetn clears apb_up at once, however short the pulse. apb_up rises
  // only once this side has seen the clk side's copy of it low, so the clk
  // side has absorbed the reset of both handshakes before either restarts.
  logic apb_up;
  logic apb_active;
  logic apb_active_echo;

  pcec_sync #(.RESET_VALUE(1'b1)) u_apb_echo_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .d(apb_active),
    .q(apb_active_echo)
  );

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      apb_up <= 1'b0;
    end else if (!apb_active_echo) begin
      apb_up <= 1'b1;
    end
  end

  pcec_sync #(.WIDTH(3)) u_command_ack_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .d(command_ack),
    .q(command_ack_sync)
  );

  pcec_sync #(.WIDTH(2)) u_status_ack_sync (
    .clk(pclk),
    .rst_n(prst_n),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // access decode
  logic setup;
  logic [5:0] word;
  logic mapped;
  logic writable;
  logic core_side;
  logic access_error;
  logic [31:0] read_value;

  // A transfer that began while the APB side was in reset is answered once it
  // has left reset, so it waits in its access phase until then.
  assign setup = psel & ~pready;
  assign word = paddr[7:2];

  // configuration fields
  logic [2:0] frame_log2;
  logic [3:0] coarse_pshift;
  logic [3:0] fine_pshift;
  logic [7:0] coarse_thr;
  logic [7:0] fine_thr;
  logic [15:0] coarse_k;
  logic [15:0] fine_l;
  logic [23:0] base_delay;
  logic [3:0] rx_dshift;
  logic [3:0] rep_dshift;
  logic [4:0] rx_fshift;
  logic [4:0] rep_fshift;
  logic [4:0] cursor;
  logic [4:0] mu_shift;
  logic [4:0] ft_shift;
  logic ft_enable;
  logic walk_enable;

  // interrupt and command state
  logic [2:0] irq_enable;
  logic [2:0] irq_status;
  logic [2:0] command_pending;
  status_t status_copy;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b0;
    core_side = 1'b0;
    read_value = '0;
    case (word)
      WORD_ID: begin
        read_value = ID_VALUE;
      end
      WORD_CTRL: begin
        writable = 1'b1;
        core_side = 1'b1;
      end
      WORD_STATUS: begin
        read_value = {28'd0, core_unavailable, command_pending & ~{3{core_reset_seen}}};
      end
      WORD_IRQ_ENABLE: begin
        writable = 1'b1;
        read_value = {29'd0, irq_enable};
      end
      WORD_IRQ_STATUS: begin
        writable = 1'b1;
        read_value = {29'd0, irq_status};
      end
      WORD_ACQ_CFG: begin
        writable = 1'b1;
        read_value = {fine_thr, coarse_thr, 4'd0, fine_pshift, coarse_pshift, 1'b0, frame_log2};
      end
      WORD_ACQ_LEN: begin
        writable = 1'b1;
        read_value = {fine_l, coarse_k};
      end
      WORD_BASE_DELAY: begin
        writable = 1'b1;
        read_value = {8'd0, base_delay};
      end
      WORD_SHIFTS: begin
        writable = 1'b1;
        read_value = {11'd0, rep_fshift, 3'd0, rx_fshift, rep_dshift, rx_dshift};
      end
      WORD_CANCEL_CFG: begin
        writable = 1'b1;
        read_value = {6'd0, walk_enable, ft_enable, 3'd0, ft_shift, 3'd0, mu_shift, 3'd0, cursor};
      end
      WORD_CORE_STATE: begin
        core_side = 1'b1;
        read_value = {23'd0, status_copy.saturation, status_copy.error_code, status_copy.state};
      end
      WORD_COARSE_RES: begin
        core_side = 1'b1;
        read_value = {3'd0, status_copy.coarse_peak, 1'b0, status_copy.coarse_bin};
      end
      WORD_FINE_RES: begin
        core_side = 1'b1;
        read_value = {3'd0, status_copy.fine_peak, 1'b0, status_copy.fine_frac, 1'b0, status_copy.fine_tau};
      end
      WORD_FINAL_DELAY: begin
        core_side = 1'b1;
        read_value = {8'd0, status_copy.final_delay};
      end
      WORD_FREQ: begin
        core_side = 1'b1;
        read_value = {8'd0, status_copy.frequency};
      end
      WORD_ERR_COUNTS: begin
        core_side = 1'b1;
        read_value = {status_copy.underflows, status_copy.rx_drops};
      end
      WORD_WALK: begin
        core_side = 1'b1;
        read_value = {14'd0, status_copy.walk};
      end
      WORD_SEED_I: begin
        core_side = 1'b1;
        read_value = {14'd0, status_copy.seed_i};
      end
      WORD_SEED_Q: begin
        core_side = 1'b1;
        read_value = {14'd0, status_copy.seed_q};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign access_error = ~mapped | (pwrite & ~writable) | (core_side & core_unavailable);

  // Answer in the access phase from flops. The write itself lands at the end of
  // the access phase, under the decision taken in the setup phase.
  logic write_accepted;
  logic access_clk;

  // Clock the answer and the command registers only in a transfer or while a
  // command is pending. The answer loads in the setup phase and clears after
  // the access phase, a CTRL write lands in the access phase, and a command
  // is issued only while it is pending.
  pcec_icg u_access_gate (
    .clk(pclk),
    .enable(setup | pready | (command_pending != '0) | core_reset_seen | in_reset),
    .scan_en(scan_en),
    .gclk(access_clk)
  );

  always_ff @(posedge access_clk or negedge prst_n) begin
    if (!prst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      write_accepted <= 1'b0;
    end else begin
      pready <= setup;
      pslverr <= setup & access_error;
      prdata <= (setup & ~pwrite & ~access_error) ? read_value : 32'd0;
      write_accepted <= setup & pwrite & ~access_error;
    end
  end

  // write strobes
  logic write_strobe;
  logic write_ctrl;
  logic write_irq_enable;
  logic write_irq_status;
  logic write_acq_cfg;
  logic write_acq_len;
  logic write_base_delay;
  logic write_shifts;
  logic write_cancel_cfg;

  assign write_strobe = write_accepted & psel & penable;
  assign write_ctrl = write_strobe & word == WORD_CTRL;
  assign write_irq_enable = write_strobe & word == WORD_IRQ_ENABLE;
  assign write_irq_status = write_strobe & word == WORD_IRQ_STATUS;
  assign write_acq_cfg = write_strobe & word == WORD_ACQ_CFG;
  assign write_acq_len = write_strobe & word == WORD_ACQ_LEN;
  assign write_base_delay = write_strobe & word == WORD_BASE_DELAY;
  assign write_shifts = write_strobe & word == WORD_SHIFTS;
  assign write_cancel_cfg = write_strobe & word == WORD_CANCEL_CFG;

  // ACQ_CFG
  logic acq_cfg_clk;

  pcec_icg u_acq_cfg_gate (
    .clk(pclk),
    .enable(write_acq_cfg | in_reset),
    .scan_en(scan_en),
    .gclk(acq_cfg_clk)
  );

  always_ff @(posedge acq_cfg_clk or negedge prst_n) begin
    if (!prst_n) begin
      frame_log2 <= CONFIG_RESET.frame_log2;
      coarse_pshift <= CONFIG_RESET.coarse_pshift;
      fine_pshift <= CONFIG_RESET.fine_pshift;
      coarse_thr <= CONFIG_RESET.coarse_thr;
      fine_thr <= CONFIG_RESET.fine_thr;
    end else begin
      frame_log2 <= pwdata[2:0];
      coarse_pshift <= pwdata[7:4];
      fine_pshift <= pwdata[11:8];
      coarse_thr <= pwdata[23:16];
      fine_thr <= pwdata[31:24];
    end
  end

  // ACQ_LEN
  logic acq_len_clk;

  pcec_icg u_acq_len_gate (
    .clk(pclk),
    .enable(write_acq_len | in_reset),
    .scan_en(scan_en),
    .gclk(acq_len_clk)
  );

  always_ff @(posedge acq_len_clk or negedge prst_n) begin
    if (!prst_n) begin
      coarse_k <= CONFIG_RESET.coarse_k;
      fine_l <= CONFIG_RESET.fine_l;
    end else begin
      coarse_k <= pwdata[15:0];
      fine_l <= pwdata[31:16];
    end
  end

  // BASE_DELAY
  logic base_delay_clk;

  pcec_icg u_base_delay_gate (
    .clk(pclk),
    .enable(write_base_delay | in_reset),
    .scan_en(scan_en),
    .gclk(base_delay_clk)
  );

  always_ff @(posedge base_delay_clk or negedge prst_n) begin
    if (!prst_n) begin
      base_delay <= CONFIG_RESET.base_delay;
    end else begin
      base_delay <= pwdata[23:0];
    end
  end

  // SHIFTS
  logic shifts_clk;

  pcec_icg u_shifts_gate (
    .clk(pclk),
    .enable(write_shifts | in_reset),
    .scan_en(scan_en),
    .gclk(shifts_clk)
  );

  always_ff @(posedge shifts_clk or negedge prst_n) begin
    if (!prst_n) begin
      rx_dshift <= CONFIG_RESET.rx_dshift;
      rep_dshift <= CONFIG_RESET.rep_dshift;
      rx_fshift <= CONFIG_RESET.rx_fshift;
      rep_fshift <= CONFIG_RESET.rep_fshift;
    end else begin
      rx_dshift <= pwdata[3:0];
      rep_dshift <= pwdata[7:4];
      rx_fshift <= pwdata[12:8];
      rep_fshift <= pwdata[20:16];
    end
  end

  // CANCEL_CFG
  logic cancel_cfg_clk;

  pcec_icg u_cancel_cfg_gate (
    .clk(pclk),
    .enable(write_cancel_cfg | in_reset),
    .scan_en(scan_en),
    .gclk(cancel_cfg_clk)
  );

  always_ff @(posedge cancel_cfg_clk or negedge prst_n) begin
    if (!prst_n) begin
      cursor <= CONFIG_RESET.cursor;
      mu_shift <= CONFIG_RESET.mu_shift;
      ft_shift <= CONFIG_RESET.ft_shift;
      ft_enable <= CONFIG_RESET.ft_enable;
      walk_enable <= CONFIG_RESET.walk_enable;
    end else begin
      cursor <= pwdata[4:0];
      mu_shift <= pwdata[12:8];
      ft_shift <= pwdata[20:16];
      ft_enable <= pwdata[24];
      walk_enable <= pwdata[25];
    end
  end

  // configuration as sent on UPDATE
  config_t config_regs;

  assign config_regs = '{
    frame_log2: frame_log2,
    coarse_pshift: coarse_pshift,
    fine_pshift: fine_pshift,
    coarse_thr: coarse_thr,
    fine_thr: fine_thr,
    coarse_k: coarse_k,
    fine_l: fine_l,
    base_delay: base_delay,
    rx_dshift: rx_dshift,
    rep_dshift: rep_dshift,
    rx_fshift: rx_fshift,
    rep_fshift: rep_fshift,
    cursor: cursor,
    mu_shift: mu_shift,
    ft_shift: ft_shift,
    ft_enable: ft_enable,
    walk_enable: walk_enable
  };

  // commands: pending from the CTRL write until the core side acknowledges
  logic [2:0] command_accept;
  logic [2:0] command_issue;
  logic [2:0] command_done;
  logic [2:0] command_issued;
  logic [2:0] command_request;

  assign command_accept = {3{write_ctrl}} & pwdata[2:0] & ~command_pending;
  assign command_done = command_issued & ~(command_ack_sync ^ command_request);

  // START waits for an ABORT or UPDATE written with it, so the core takes them first.
  // An UPDATE written with START is sent at once, and one written while START
  // waits is held until START has gone.
  always_comb begin
    command_issue = command_pending & ~command_issued;
    if (command_pending[COMMAND_ABORT] | (command_pending[COMMAND_UPDATE] & command_issued[COMMAND_UPDATE])) begin
      command_issue[COMMAND_START] = 1'b0;
    end
    if (command_pending[COMMAND_START] & ~command_issued[COMMAND_START]) begin
      command_issue[COMMAND_UPDATE] = 1'b0;
    end
    if (command_accept[COMMAND_START] & command_accept[COMMAND_UPDATE]) begin
      command_issue[COMMAND_UPDATE] = 1'b1;
    end
  end

  // A core reset seen here drops every command, even one already sent.
  always_ff @(posedge access_clk or negedge prst_n) begin
    if (!prst_n) begin
      command_pending <= '0;
      command_issued <= '0;
      command_request <= '0;
    end else if (core_reset_seen) begin
      command_pending <= '0;
      command_issued <= '0;
      command_request <= '0;
    end else begin
      command_pending <= (command_pending & ~command_done) | command_accept;
      command_issued <= (command_issued & ~command_done) | command_issue;
      command_request <= command_request ^ command_issue;
    end
  end

  // configuration holding register, which presetn leaves alone
  logic hold_clk;
  config_t config_hold;

  pcec_icg u_hold_gate (
    .clk(pclk),
    .enable(command_accept[COMMAND_UPDATE]),
    .scan_en(scan_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    config_hold <= config_regs;
  end

  // status snapshot, requested again as soon as one arrives. No request
  // leaves before apb_up, and no command either, because CTRL answers with
  // pslverr until the first copy has landed.
  logic status_request;
  logic status_busy;
  logic status_arrived;
  logic change_seen;
  logic copy_clk;
  status_t status_hold;
  logic [1:0] event_hold;

  assign status_arrived = status_busy & ~(^status_ack_sync ^ status_request) & ~core_reset_seen;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      status_request <= 1'b0;
      status_busy <= 1'b0;
    end else if (core_reset_seen | ~apb_up) begin
      status_request <= 1'b0;
      status_busy <= 1'b0;
    end else if (!status_busy) begin
      status_request <= ~status_request;
      status_busy <= 1'b1;
    end else if (status_arrived) begin
      status_busy <= 1'b0;
    end
  end

  // Copy only a snapshot that the clk side reloaded, which it flags by
  // turning acknowledge bit 1, or the first one after a clear of the copy.
  pcec_icg u_copy_gate (
    .clk(pclk),
    .enable((status_arrived & (copy_stale | (status_ack_sync[1] ^ change_seen))) | in_reset | core_reset_seen),
    .scan_en(scan_en),
    .gclk(copy_clk)
  );

  // Clear the copy while the clk domain is in reset, because the first
  // snapshot after the reset arrives only some cycles after STATUS[3] clears.
  always_ff @(posedge copy_clk or negedge prst_n) begin
    if (!prst_n) begin
      status_copy <= '0;
    end else if (core_reset_seen) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_hold;
    end
  end

  always_ff @(posedge copy_clk or negedge prst_n) begin
    if (!prst_n) begin
      copy_stale <= 1'b1;
      change_seen <= 1'b0;
    end else if (core_reset_seen) begin
      copy_stale <= 1'b1;
    end else begin
      copy_stale <= 1'b0;
      change_seen <= status_ack_sync[1];
    end
  end

  // interrupts, where a new event wins over the clear written with it
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign irq_set = {core_reset_seen, status_arrived & event_hold[1], status_arrived & event_hold[0]};
  assign irq_clear = write_irq_status ? pwdata[2:0] : 3'd0;

  always_ff @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (write_irq_enable) begin
        irq_enable <= pwdata[2:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq <= |(irq_status & irq_enable);
    end
  end

  // core side
  pcec_cdc u_cdc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .apb_up(apb_up),
    .apb_active(apb_active),
    .core_reset_seen(core_reset_seen),
    .core_reset_flag(core_reset_flag),
    .command_request(command_request),
    .command_ack(command_ack),
    .config_hold(config_hold),
    .active_config(active_config),
    .cmd_start(cmd_start),
    .cmd_abort(cmd_abort),
    .start_waiting(start_waiting),
    .status_request(status_request),
    .status_ack(status_ack),
    .core_status(core_status),
    .event_track(event_track),
    .event_error(event_error),
    .status_hold(status_hold),
    .event_hold(event_hold)
  );

endmodule
