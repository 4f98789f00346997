// Error copy of the LMS filter

module fir_error_check
  import pcec_pkg::*;
(
  input logic clk,
  input logic smp_valid_in,
  input logic [11:0] smp_i,
  input logic [11:0] smp_q,
  input logic cancel_on,
  input logic line_push_in,
  input logic x_valid_in,
  input logic [11:0] x_i,
  input logic [11:0] x_q,
  input logic seed_load_in,
  input logic [4:0] seed_cursor,
  input logic [2:0] seed_frac,
  input logic [17:0] seed_gain_i,
  input logic [17:0] seed_gain_q,
  input logic [4:0] mu_shift,
  input logic walk_request_in,
  input logic walk_later,
  input logic walk_move_in,
  input logic walk_double_in,
  input logic [4:0] probe_tap
);

  // reset in the first cycle, with every strobe low
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  logic smp_valid;
  logic line_push;
  logic x_valid;
  logic seed_load;
  logic walk_request;
  logic walk_move;
  logic walk_double;

  assign smp_valid = smp_valid_in && rst_n;
  assign line_push = line_push_in && rst_n;
  assign x_valid = x_valid_in && rst_n;
  assign seed_load = seed_load_in && rst_n;
  assign walk_request = walk_request_in && rst_n;
  assign walk_move = walk_move_in && rst_n;
  assign walk_double = walk_double_in && rst_n;

  // keep received samples at least MIN_SPACING cycles apart
  logic [3:0] gap = 4'd15;

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      gap <= '0;
    end else if (gap != 4'd15) begin
      gap <= gap + 4'd1;
    end
  end

  always_comb begin
    assume (!smp_valid || gap >= 4'(`MIN_SPACING - 1));
  end

  pcec_lms_fir new_fir (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q), .cancel_on(cancel_on),
    .line_push(line_push), .x_valid(x_valid), .x_i(x_i), .x_q(x_q),
    .seed_load(seed_load), .seed_cursor(seed_cursor), .seed_frac(seed_frac),
    .seed_gain_i(seed_gain_i), .seed_gain_q(seed_gain_q),
    .seed_main_i(), .seed_main_q(), .mu_shift(mu_shift),
    .walk_request(walk_request), .walk_later(walk_later), .walk_move(walk_move),
    .walk_double(walk_double), .walk_point(),
    .cursor_valid(), .cursor_i(), .cursor_q(),
    .probe_tap(probe_tap), .probe_valid(), .probe_i(), .probe_q(),
    .can_valid(), .can_i(), .can_q()
  );

  // check the error copy in every gradient cycle
  always_comb begin
    if (new_fir.u1_active) begin
      assert (new_fir.error_i == new_fir.can_i);
      assert (new_fir.error_q == new_fir.can_q);
    end
  end

endmodule
