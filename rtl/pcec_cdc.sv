// Core side of the register crossings

module pcec_cdc
  import pcec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic apb_up,
  output logic apb_active,
  input  logic core_reset_seen,
  output logic core_reset_flag,
  input  logic [2:0] command_request,
  output logic [2:0] command_ack,
  input  config_t config_hold,
  output config_t active_config,
  output logic cmd_start,
  output logic cmd_abort,
  input  logic start_waiting,
  input  logic status_request,
  output logic [1:0] status_ack,
  input  status_t core_status,
  input  logic event_track,
  input  logic event_error,
  output status_t status_hold,
  output logic [1:0] event_hold
);

  localparam int COMMAND_START = 0;
  localparam int COMMAND_ABORT = 1;
  localparam int COMMAND_UPDATE = 2;

  // Clock gates of reset registers stay open during reset, so they also take their reset values on clock edges.
  logic in_reset;

  assign in_reset = ~rst_n;

  // synchronizers
  logic reset_echo;
  logic [2:0] command_sync;
  logic status_sync;

  // PCEC_APB_UP_DELAY_NS, which only the bench defines, makes apb_up reach
  // its synchronizer that many ns late, as when the reset tree reaches
  // apb_up and the core reset's echo a little apart. A presetn that falls
  // in that time before a clk edge then reaches reset_echo a cycle before
  // apb_active.
  logic apb_up_arrival;

`ifdef PCEC_APB_UP_DELAY_NS
  assign #(`PCEC_APB_UP_DELAY_NS) apb_up_arrival = apb_up;
`else
  assign apb_up_arrival = apb_up;
`endif

  pcec_sync u_apb_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_up_arrival),
    .q(apb_active)
  );

  pcec_sync u_reset_echo_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_reset_seen),
    .q(reset_echo)
  );

  pcec_sync #(.WIDTH(3)) u_command_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(command_request),
    .q(command_sync)
  );

  pcec_sync u_status_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_request),
    .q(status_sync)
  );

  // Clock the command and event registers only while a command, an event or
  // the reset echo moves. The synchronizers stay on the free-running clock.
  logic [2:0] command_seen;
  logic [1:0] event_pending;
  logic status_take;
  logic command_clk;

  pcec_icg u_command_gate (
    .clk(clk),
    .enable((command_sync != command_seen) | (command_seen != command_ack) | cmd_start | cmd_abort | event_track | event_error
            | (status_take & (event_pending != '0)) | reset_echo | in_reset),
    .scan_en(scan_en),
    .gclk(command_clk)
  );

  // The flag stays set after rst_n until the APB side has echoed it, so that requests
  // pending before the reset are cleared there before this side takes any.
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (reset_echo) begin
      core_reset_flag <= 1'b0;
    end
  end

  // presetn clears apb_up and the core reset's echo together, and their two
  // synchronizers may take the change a cycle apart. The link therefore
  // stays down for one cycle after the echo has fallen, so that it never
  // comes up on the echo while apb_active has still to fall.
  logic reset_echo_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_echo_last <= 1'b0;
    end else begin
      reset_echo_last <= reset_echo;
    end
  end

  // Requests are taken only while the link is up. While the APB side is down,
  // acknowledges follow the requests so that nothing is taken afterwards.
  logic link_up;
  logic absorb;

  assign link_up = apb_active & ~core_reset_flag & ~reset_echo & ~reset_echo_last;
  assign absorb = ~apb_active & ~core_reset_flag;

  // An UPDATE that arrives while a START waits for a request under way is
  // taken after that START, so that START copies the configuration of its own write.
  logic update_wait;

  assign update_wait = link_up & (cmd_start | start_waiting);

  // Commands wait one stage more than presetn does, so that a presetn right behind a request stops it.
  logic [2:0] command_take;

  assign command_take = {3{link_up}} & (command_seen ^ command_ack) & {~update_wait, 2'b11};

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= '0;
      command_ack <= '0;
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      command_seen <= command_sync;
      if (link_up | absorb) begin
        command_ack[COMMAND_START] <= command_seen[COMMAND_START];
        command_ack[COMMAND_ABORT] <= command_seen[COMMAND_ABORT];
      end
      if (absorb | (link_up & ~update_wait)) begin
        command_ack[COMMAND_UPDATE] <= command_seen[COMMAND_UPDATE];
      end
      cmd_start <= command_take[COMMAND_START];
      cmd_abort <= command_take[COMMAND_ABORT];
    end
  end

  // active configuration
  logic config_clk;

  pcec_icg u_config_gate (
    .clk(clk),
    .enable(command_take[COMMAND_UPDATE] | in_reset),
    .scan_en(scan_en),
    .gclk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_config <= CONFIG_RESET;
    end else begin
      active_config <= config_hold;
    end
  end

  // Each status request turns exactly one acknowledge bit, so the pair
  // crosses like a Gray count. Bit 1 turns when the holding register takes a
  // new value, and bit 0 when it keeps its value or nothing is taken.
  logic status_due;
  logic status_turn;
  logic hold_stale;
  logic hold_load;
  logic status_clk;

  assign status_due = status_sync ^ (^status_ack);
  assign status_take = link_up & status_due;
  assign status_turn = (link_up | absorb) & status_due;
  assign hold_load = status_take & (hold_stale | (core_status != status_hold) | (event_pending != event_hold));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= '0;
    end else begin
      status_ack[1] <= status_ack[1] ^ hold_load;
      status_ack[0] <= status_ack[0] ^ (status_turn & ~hold_load);
    end
  end

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_pending <= '0;
    end else begin
      event_pending <= (event_pending & ~{2{status_take}}) | {event_error, event_track};
    end
  end

  // Load the snapshot only when it changes, so that its clock stays off in
  // steady operation.
  pcec_icg u_status_gate (
    .clk(clk),
    .enable(hold_load),
    .scan_en(scan_en),
    .gclk(status_clk)
  );

  // The holding register has no reset, so it never changes under a copy in progress.
  always_ff @(posedge status_clk) begin
    status_hold <= core_status;
  end

  // The event bits are reset by rst_n, because that reset can fake an acknowledge that would deliver them twice.
  // hold_stale forces the first load after rst_n, before which the holding register may be unknown.
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_hold <= '0;
      hold_stale <= 1'b1;
    end else begin
      event_hold <= event_pending;
      hold_stale <= 1'b0;
    end
  end

endmodule
