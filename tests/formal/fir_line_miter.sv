// LMS filter of release 1.2 against release 1.1

module fir_line_miter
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

  localparam int SLOT_BITS = $clog2(LINE_DEPTH);

  // Reset in the first cycle, with every strobe low. The taps move only
  // with the write of group 0, as the canceller drives walk_move from
  // walk_point, because the write data of an idle group differ.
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
  logic old_walk_point;

  assign smp_valid = smp_valid_in && rst_n;
  assign line_push = line_push_in && rst_n;
  assign x_valid = x_valid_in && rst_n;
  assign seed_load = seed_load_in && rst_n;
  assign walk_request = walk_request_in && rst_n;
  assign walk_move = walk_move_in && old_walk_point && rst_n;
  assign walk_double = walk_double_in && rst_n;

  // both filters on the same inputs
  logic [17:0] old_seed_main_i;
  logic [17:0] old_seed_main_q;
  logic old_cursor_valid;
  logic [17:0] old_cursor_i;
  logic [17:0] old_cursor_q;
  logic old_probe_valid;
  logic [17:0] old_probe_i;
  logic [17:0] old_probe_q;
  logic old_can_valid;
  logic [11:0] old_can_i;
  logic [11:0] old_can_q;

  logic [17:0] new_seed_main_i;
  logic [17:0] new_seed_main_q;
  logic new_walk_point;
  logic new_cursor_valid;
  logic [17:0] new_cursor_i;
  logic [17:0] new_cursor_q;
  logic new_probe_valid;
  logic [17:0] new_probe_i;
  logic [17:0] new_probe_q;
  logic new_can_valid;
  logic [11:0] new_can_i;
  logic [11:0] new_can_q;

  pcec_lms_fir_shift old_fir (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q), .cancel_on(cancel_on),
    .line_push(line_push), .x_valid(x_valid), .x_i(x_i), .x_q(x_q),
    .seed_load(seed_load), .seed_cursor(seed_cursor), .seed_frac(seed_frac),
    .seed_gain_i(seed_gain_i), .seed_gain_q(seed_gain_q),
    .seed_main_i(old_seed_main_i), .seed_main_q(old_seed_main_q), .mu_shift(mu_shift),
    .walk_request(walk_request), .walk_later(walk_later), .walk_move(walk_move),
    .walk_double(walk_double), .walk_point(old_walk_point),
    .cursor_valid(old_cursor_valid), .cursor_i(old_cursor_i), .cursor_q(old_cursor_q),
    .probe_tap(probe_tap), .probe_valid(old_probe_valid), .probe_i(old_probe_i), .probe_q(old_probe_q),
    .can_valid(old_can_valid), .can_i(old_can_i), .can_q(old_can_q)
  );

  pcec_lms_fir new_fir (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .smp_valid(smp_valid), .smp_i(smp_i), .smp_q(smp_q), .cancel_on(cancel_on),
    .line_push(line_push), .x_valid(x_valid), .x_i(x_i), .x_q(x_q),
    .seed_load(seed_load), .seed_cursor(seed_cursor), .seed_frac(seed_frac),
    .seed_gain_i(seed_gain_i), .seed_gain_q(seed_gain_q),
    .seed_main_i(new_seed_main_i), .seed_main_q(new_seed_main_q), .mu_shift(mu_shift),
    .walk_request(walk_request), .walk_later(walk_later), .walk_move(walk_move),
    .walk_double(walk_double), .walk_point(new_walk_point),
    .cursor_valid(new_cursor_valid), .cursor_i(new_cursor_i), .cursor_q(new_cursor_q),
    .probe_tap(probe_tap), .probe_valid(new_probe_valid), .probe_i(new_probe_i), .probe_q(new_probe_q),
    .can_valid(new_can_valid), .can_i(new_can_i), .can_q(new_can_q)
  );

  // read the ring in shift register order
  logic [11:0] ring_i [LINE_DEPTH];
  logic [11:0] ring_q [LINE_DEPTH];

  always_comb begin
    for (int p = 0; p < LINE_DEPTH; p++) begin
      ring_i[p] = '0;
      ring_q[p] = '0;
      for (int s = 0; s < LINE_DEPTH; s++) begin
        if (new_fir.newest == SLOT_BITS'((s + p) % LINE_DEPTH)) begin
          ring_i[p] = new_fir.line_i[s];
          ring_q[p] = new_fir.line_q[s];
        end
      end
    end
  end

  // relate the ring to the shift register
  always_comb begin
    assert (new_fir.newest < SLOT_BITS'(LINE_DEPTH));
    for (int p = 0; p < LINE_DEPTH; p++) begin
      assert (ring_i[p] == old_fir.line_i[p]);
      assert (ring_q[p] == old_fir.line_q[p]);
    end
  end

  // The group counts differ between samples, where release 1.2 stops at
  // zero and release 1.1 wraps, so compare them only while in use.
  always_comb begin
    assert ((new_fir.m_run ? new_fir.m_group_q : 3'd0) == (old_fir.m_run ? old_fir.m_group_q : 3'd0));
    assert ((new_fir.m_run && new_fir.m_update_q) == (old_fir.m_run && old_fir.m_update_q));
    assert ((new_fir.p_active ? new_fir.p_group : 3'd0) == (old_fir.p_active ? old_fir.p_group : 3'd0));
    assert ((new_fir.p_active && new_fir.p_update) == (old_fir.p_active && old_fir.p_update));
    assert ((new_fir.u1_active ? new_fir.u1_group : 3'd0) == (old_fir.u1_active ? old_fir.u1_group : 3'd0));
    assert ((new_fir.u2_active ? new_fir.u2_group : 3'd0) == (old_fir.u2_active ? old_fir.u2_group : 3'd0));
  end

`ifdef LINE_READ
  // compare the samples read from the line
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      assert (new_fir.mux_x_i[l] == old_fir.mux_x_i[l]);
      assert (new_fir.mux_x_q[l] == old_fir.mux_x_q[l]);
    end
    assert (new_fir.tail_i == old_fir.tail_i);
    assert (new_fir.tail_q == old_fir.tail_q);
  end
`else
  // compare every output in every cycle
  always_comb begin
    assert (new_seed_main_i == old_seed_main_i);
    assert (new_seed_main_q == old_seed_main_q);
    assert (new_walk_point == old_walk_point);
    assert (new_cursor_valid == old_cursor_valid);
    assert (new_cursor_i == old_cursor_i);
    assert (new_cursor_q == old_cursor_q);
    assert (new_probe_valid == old_probe_valid);
    assert (new_probe_i == old_probe_i);
    assert (new_probe_q == old_probe_q);
    assert (new_can_valid == old_can_valid);
    assert (new_can_i == old_can_i);
    assert (new_can_q == old_can_q);
  end
`endif

endmodule
