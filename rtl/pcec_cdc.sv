// Core side of the register crossings

module pcec_cdc
  import pcec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic apb_rst_n,
  input  logic core_reset_seen,
  output logic core_reset_flag,
  input  logic [2:0] command_request,
  output logic [2:0] command_ack,
  input  config_t config_hold,
  output config_t active_config,
  output logic cmd_start,
  output logic cmd_abort,
  input  logic status_request,
  output logic status_ack,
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
  logic apb_active;
  logic reset_echo;
  logic [2:0] command_sync;
  logic status_sync;

  pcec_sync u_apb_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(apb_rst_n),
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

  // The flag stays set after rst_n until the APB side has echoed it, so that requests
  // pending before the reset are cleared there before this side takes any.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_flag <= 1'b1;
    end else if (reset_echo) begin
      core_reset_flag <= 1'b0;
    end
  end

  // Requests are taken only while the link is up. While presetn holds the APB side
  // in reset, acknowledges follow the requests so that nothing is taken afterwards.
  logic link_up;
  logic absorb;

  assign link_up = apb_active & ~core_reset_flag & ~reset_echo;
  assign absorb = ~apb_active & ~core_reset_flag;

  // Commands wait one stage more than presetn does, so that a presetn right behind a request stops it.
  logic [2:0] command_seen;
  logic [2:0] command_take;

  assign command_take = {3{link_up}} & (command_seen ^ command_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_seen <= '0;
      command_ack <= '0;
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      command_seen <= command_sync;
      if (link_up | absorb) begin
        command_ack <= command_seen;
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

  // status snapshot
  logic status_take;
  logic status_clk;
  logic [1:0] event_pending;

  assign status_take = link_up & (status_sync ^ status_ack);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      event_pending <= '0;
    end else begin
      if (link_up | absorb) begin
        status_ack <= status_sync;
      end
      event_pending <= (event_pending & ~{2{status_take}}) | {event_error, event_track};
    end
  end

  pcec_icg u_status_gate (
    .clk(clk),
    .enable(status_take),
    .scan_en(scan_en),
    .gclk(status_clk)
  );

  // The holding register has no reset, so it never changes under a copy in progress.
  always_ff @(posedge status_clk) begin
    status_hold <= core_status;
  end

  // The event bits are reset by rst_n, because that reset can fake an acknowledge that would deliver them twice.
  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_hold <= '0;
    end else begin
      event_hold <= event_pending;
    end
  end

endmodule
