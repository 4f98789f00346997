// LMS filter and delay line

module pcec_lms_fir
  import pcec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic cancel_on,

  input  logic line_push,
  input  logic x_valid,
  input  logic [11:0] x_i,
  input  logic [11:0] x_q,

  input  logic seed_load,
  input  logic [4:0] seed_cursor,
  input  logic [2:0] seed_frac,
  input  logic [17:0] seed_gain_i,
  input  logic [17:0] seed_gain_q,
  output logic [17:0] seed_main_i,
  output logic [17:0] seed_main_q,
  input  logic [4:0] mu_shift,

  input  logic walk_request,
  input  logic walk_later,
  input  logic walk_move,
  input  logic walk_double,
  output logic walk_point,

  output logic cursor_valid,
  output logic [17:0] cursor_i,
  output logic [17:0] cursor_q,

  input  logic [4:0] probe_tap,
  output logic probe_valid,
  output logic [17:0] probe_i,
  output logic [17:0] probe_q,

  output logic can_valid,
  output logic [11:0] can_i,
  output logic [11:0] can_q
);

  // Taps are read in groups of TAP_LANES, oldest group first, so that the
  // sum can start before the newest sample has left the rotator.
  localparam int TAP_LANES = (N_TAPS + 7) / 8;
  localparam int GROUPS = (N_TAPS + TAP_LANES - 1) / TAP_LANES;
  localparam int SLOTS = GROUPS * TAP_LANES;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;
  localparam int ADDRESSED_SLOTS = (1 << GROUP_BITS) * TAP_LANES;
  localparam int LANE_BITS = (TAP_LANES > 1) ? $clog2(TAP_LANES) : 1;
  localparam int ACC_BITS = 31 + $clog2(N_TAPS);
  localparam logic [GROUP_BITS-1:0] FIRST_GROUP = GROUP_BITS'(GROUPS - 1);

  typedef logic signed [11:0] sample_t;
  typedef logic signed [17:0] coef_t;

  function automatic logic signed [11:0] sat12(input logic signed [ACC_BITS-16:0] value);
    if (value > 2047) begin
      return 12'sd2047;
    end
    if (value < -2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [17:0] sat18(input logic signed [25:0] value);
    if (value > 131071) begin
      return 18'sd131071;
    end
    if (value < -131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // Count pushes as they are issued and as they land in the line. The push
  // count taken with a sample then gives the offset of x(n) in the line at
  // any later cycle, wherever the pushes fall.
  localparam int SLOT_BITS = $clog2(LINE_DEPTH);

  logic push_clk;
  logic line_clk;
  logic [2:0] push_count;
  logic [2:0] land_count;
  logic [SLOT_BITS-1:0] newest;
  logic [SLOT_BITS-1:0] next_slot;

  pcec_icg u_push_gate (
    .clk(clk),
    .enable(line_push),
    .scan_en(scan_en),
    .gclk(push_clk)
  );

  always_ff @(posedge push_clk or negedge rst_n) begin
    if (!rst_n) begin
      push_count <= '0;
    end else begin
      push_count <= push_count + 3'd1;
    end
  end

  pcec_icg u_line_gate (
    .clk(clk),
    .enable(x_valid),
    .scan_en(scan_en),
    .gclk(line_clk)
  );

  assign next_slot = (newest == SLOT_BITS'(LINE_DEPTH - 1)) ? '0 : newest + SLOT_BITS'(1);

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      land_count <= '0;
      newest <= '0;
    end else begin
      land_count <= land_count + 3'd1;
      newest <= next_slot;
    end
  end

  // Keep the line as a ring of slots, so that a sample is written once and
  // stays in its slot. The slot written p landings ago holds what a shift
  // register would hold at position p.
  sample_t line_i [LINE_DEPTH];
  sample_t line_q [LINE_DEPTH];
  logic [SLOT_BITS-1:0] slot_age [LINE_DEPTH];

  for (genvar s = 0; s < LINE_DEPTH; s++) begin : g_slot
    logic slot_clk;
    sample_t value_i;
    sample_t value_q;

    pcec_icg u_slot_gate (
      .clk(clk),
      .enable(x_valid && (next_slot == SLOT_BITS'(s))),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_i <= x_i;
      value_q <= x_q;
    end

    assign line_i[s] = value_i;
    assign line_q[s] = value_q;
    assign slot_age[s] = (newest >= SLOT_BITS'(s)) ? newest - SLOT_BITS'(s) : newest + SLOT_BITS'(LINE_DEPTH - s);
  end

  // take the seeds, to be written one group a cycle
  logic signed [20:0] seed_product_i;
  logic signed [20:0] seed_product_q;
  logic seed_clk;
  coef_t seed_first_i;
  coef_t seed_first_q;
  coef_t seed_second_i;
  coef_t seed_second_q;
  logic [4:0] seed_cursor_q;
  logic seed_run;
  logic [GROUP_BITS-1:0] seed_group;
  logic [GROUP_BITS-1:0] cursor_group;
  logic [LANE_BITS-1:0] cursor_lane;

  assign cursor_group = GROUP_BITS'(seed_cursor_q / TAP_LANES);
  assign cursor_lane = LANE_BITS'(seed_cursor_q % TAP_LANES);

  // Use floor(g (8 - f) / 8) = g - ceil(g f / 8), so that one product
  // serves both seeded taps.
  assign seed_product_i = $signed(seed_gain_i) * $signed({1'b0, seed_frac});
  assign seed_product_q = $signed(seed_gain_q) * $signed({1'b0, seed_frac});
  assign seed_main_i = 18'($signed(seed_gain_i) + ((-seed_product_i) >>> 3));
  assign seed_main_q = 18'($signed(seed_gain_q) + ((-seed_product_q) >>> 3));

  pcec_icg u_seed_gate (
    .clk(clk),
    .enable(seed_load),
    .scan_en(scan_en),
    .gclk(seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_first_i <= seed_main_i;
    seed_first_q <= seed_main_q;
    seed_second_i <= 18'(seed_product_i >>> 3);
    seed_second_q <= 18'(seed_product_q >>> 3);
  end

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_cursor_q <= '0;
    end else begin
      seed_cursor_q <= seed_cursor;
    end
  end

  // count the seed writes
  logic seed_step_clk;

  pcec_icg u_seed_step_gate (
    .clk(clk),
    .enable(seed_load || seed_run),
    .scan_en(scan_en),
    .gclk(seed_step_clk)
  );

  always_ff @(posedge seed_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_run <= 1'b0;
      seed_group <= '0;
    end else if (seed_load) begin
      seed_run <= 1'b1;
      seed_group <= FIRST_GROUP;
    end else begin
      seed_run <= seed_group != '0;
      seed_group <= seed_group - GROUP_BITS'(1);
    end
  end

  // taps
  coef_t tap_i [ADDRESSED_SLOTS];
  coef_t tap_q [ADDRESSED_SLOTS];

  // step through the groups
  logic m_run;
  logic [GROUP_BITS-1:0] m_group_q;
  logic [2:0] m_base_q;
  logic m_cancel_q;
  logic m_update_q;
  logic m_active;
  logic [GROUP_BITS-1:0] m_group;
  logic [2:0] m_base;
  logic m_cancel;
  logic m_update;
  logic m_walk_q;
  logic m_walk;
  logic update_due;

  assign m_active = smp_valid || m_run;
  assign m_group = smp_valid ? FIRST_GROUP : m_group_q;
  assign m_base = smp_valid ? push_count + 3'(line_push) + 3'(walk_double) : m_base_q;
  assign m_cancel = smp_valid ? cancel_on : m_cancel_q;
  assign m_update = smp_valid ? update_due && !seed_load : m_update_q;
  assign m_walk = smp_valid ? walk_request : m_walk_q;

  // The group count stops at zero rather than wrapping, so that the group
  // selects downstream hold between samples and the tap and sample muxes
  // stay quiet.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_run <= 1'b0;
      m_group_q <= '0;
    end else if (m_active) begin
      m_run <= m_group != '0;
      if (m_group != '0) begin
        m_group_q <= m_group - GROUP_BITS'(1);
      end
    end
  end

  // A cancelled sample leaves its update due, and the next sample's sum
  // carries it. seed_load drops it.
  logic pass_clk;

  pcec_icg u_pass_gate (
    .clk(clk),
    .enable(smp_valid || seed_load),
    .scan_en(scan_en),
    .gclk(pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_base_q <= '0;
      m_cancel_q <= 1'b0;
      m_update_q <= 1'b0;
      m_walk_q <= 1'b0;
      update_due <= 1'b0;
    end else begin
      m_base_q <= m_base;
      m_cancel_q <= m_cancel;
      m_update_q <= m_update && !seed_load;
      m_walk_q <= m_walk;
      update_due <= cancel_on && !seed_load;
    end
  end

  // hold the received sample
  logic sample_clk;
  sample_t r_i;
  sample_t r_q;

  pcec_icg u_sample_gate (
    .clk(clk),
    .enable(smp_valid),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    r_i <= smp_i;
    r_q <= smp_q;
  end

  // select taps and samples
  function automatic int line_offset(input logic [2:0] land, input logic [2:0] base);
    logic [2:0] offset;
    offset = land - base;
    return int'($signed(offset));
  endfunction

  logic mux_clk;
  coef_t mux_w_i [TAP_LANES];
  coef_t mux_w_q [TAP_LANES];
  sample_t mux_x_i [TAP_LANES];
  sample_t mux_x_q [TAP_LANES];
  sample_t tail_i;
  sample_t tail_q;

  pcec_icg u_mux_gate (
    .clk(clk),
    .enable(m_active && (m_cancel || m_update)),
    .scan_en(scan_en),
    .gclk(mux_clk)
  );

  // The taps move at the end of the cycle in which, at the full rate, the
  // next sample reads its first group, so that group is read as moved.
  coef_t first_moved_i [TAP_LANES];
  coef_t first_moved_q [TAP_LANES];

  always_comb begin
    for (int l = 0; l < TAP_LANES; l++) begin
      automatic int tap = int'(FIRST_GROUP) * TAP_LANES + l;
      first_moved_i[l] = '0;
      first_moved_q[l] = '0;
      if (walk_later && tap + 1 < N_TAPS) begin
        first_moved_i[l] = tap_i[(tap + 1) % ADDRESSED_SLOTS];
        first_moved_q[l] = tap_q[(tap + 1) % ADDRESSED_SLOTS];
      end else if (!walk_later && tap >= 1 && tap - 1 < N_TAPS) begin
        first_moved_i[l] = tap_i[(tap + ADDRESSED_SLOTS - 1) % ADDRESSED_SLOTS];
        first_moved_q[l] = tap_q[(tap + ADDRESSED_SLOTS - 1) % ADDRESSED_SLOTS];
      end
    end
  end

  // The tail register trails lane 0 by one group, and in the first step it
  // takes the sample one past the last tap, which only the update needs.
  // A slot is matched on its age less the tap, because the offset arrives
  // late in the cycle and the age and tap early.
  always_ff @(posedge mux_clk) begin
    automatic int offset = line_offset(land_count, m_base);
    for (int l = 0; l < TAP_LANES; l++) begin
      automatic int tap = int'(m_group) * TAP_LANES + l;
      mux_w_i[l] <= tap_i[tap];
      mux_w_q[l] <= tap_q[tap];
      if (smp_valid && walk_move) begin
        mux_w_i[l] <= first_moved_i[l];
        mux_w_q[l] <= first_moved_q[l];
      end
      mux_x_i[l] <= '0;
      mux_x_q[l] <= '0;
      for (int s = 0; s < LINE_DEPTH; s++) begin
        if (int'(slot_age[s]) - tap == offset) begin
          mux_x_i[l] <= line_i[s];
          mux_x_q[l] <= line_q[s];
        end
      end
    end
    tail_i <= mux_x_i[0];
    tail_q <= mux_x_q[0];
    if (smp_valid) begin
      tail_i <= '0;
      tail_q <= '0;
      for (int s = 0; s < LINE_DEPTH; s++) begin
        if (int'(slot_age[s]) >= SLOTS - 2 && int'(slot_age[s]) - SLOTS == offset) begin
          tail_i <= line_i[s];
          tail_q <= line_q[s];
        end
      end
    end
  end

  // multiply
  logic p_active;
  logic [GROUP_BITS-1:0] p_group;
  logic p_cancel;
  logic p_update;
  logic p_walk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_active <= 1'b0;
      p_group <= '0;
      p_cancel <= 1'b0;
      p_update <= 1'b0;
      p_walk <= 1'b0;
    end else begin
      p_active <= m_active;
      p_group <= m_group;
      p_cancel <= m_cancel;
      p_update <= m_update && !seed_load;
      p_walk <= m_walk;
    end
  end

  assign cursor_valid = p_active && p_cancel && (p_group == cursor_group);
  assign cursor_i = mux_w_i[cursor_lane];
  assign cursor_q = mux_w_q[cursor_lane];

  // read one tap for the walk decision
  logic [GROUP_BITS-1:0] probe_group;
  logic [LANE_BITS-1:0] probe_lane;

  assign probe_group = GROUP_BITS'(probe_tap / TAP_LANES);
  assign probe_lane = LANE_BITS'(probe_tap % TAP_LANES);
  assign probe_valid = p_active && p_cancel && (p_group == probe_group);
  assign probe_i = mux_w_i[probe_lane];
  assign probe_q = mux_w_q[probe_lane];

  logic product_clk;
  logic signed [30:0] product_i [TAP_LANES];
  logic signed [30:0] product_q [TAP_LANES];

  pcec_icg u_product_gate (
    .clk(clk),
    .enable(p_active && p_cancel),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int l = 0; l < TAP_LANES; l++) begin
      product_i[l] <= mux_w_i[l] * mux_x_i[l] - mux_w_q[l] * mux_x_q[l];
      product_q[l] <= mux_w_i[l] * mux_x_q[l] + mux_w_q[l] * mux_x_i[l];
    end
  end

  // accumulate
  logic a_active;
  logic a_first;
  logic a_last;
  logic a_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_active <= 1'b0;
      a_first <= 1'b0;
      a_last <= 1'b0;
      a_cancel <= 1'b0;
    end else begin
      a_active <= p_active;
      a_first <= p_active && (p_group == FIRST_GROUP);
      a_last <= p_active && (p_group == '0);
      a_cancel <= p_cancel;
    end
  end

  // The accumulator starts from r(n) scaled up with 2^15 - 1 added and
  // subtracts the products, so its top bits give r(n) - floor(y / 2^15)
  // directly. In pass-through no products are subtracted.
  logic acc_clk;
  logic signed [ACC_BITS-1:0] acc_i;
  logic signed [ACC_BITS-1:0] acc_q;
  logic signed [ACC_BITS-1:0] start_i;
  logic signed [ACC_BITS-1:0] start_q;
  logic signed [ACC_BITS-1:0] sum_i;
  logic signed [ACC_BITS-1:0] sum_q;

  assign start_i = a_first ? ACC_BITS'($signed({r_i, 15'h7fff})) : acc_i;
  assign start_q = a_first ? ACC_BITS'($signed({r_q, 15'h7fff})) : acc_q;

  always_comb begin
    sum_i = start_i;
    sum_q = start_q;
    if (a_cancel) begin
      for (int l = 0; l < TAP_LANES; l++) begin
        sum_i = sum_i - ACC_BITS'(product_i[l]);
        sum_q = sum_q - ACC_BITS'(product_q[l]);
      end
    end
  end

  pcec_icg u_acc_gate (
    .clk(clk),
    .enable(a_active && !a_last && (a_first || a_cancel)),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i <= sum_i;
    acc_q <= sum_q;
  end

  // register the cancelled sample
  logic out_clk;

  pcec_icg u_out_gate (
    .clk(clk),
    .enable(a_last),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      can_i <= '0;
      can_q <= '0;
    end else begin
      can_i <= sat12(sum_i[ACC_BITS-1:15]);
      can_q <= sat12(sum_q[ACC_BITS-1:15]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      can_valid <= 1'b0;
    end else begin
      can_valid <= a_last;
    end
  end

  // The update from e(n) runs one step behind the sum of n+1 and takes its
  // samples from that sum's muxes, where x(n-k) sits one tap further on. Its
  // writes therefore land after that sum has read each group and before the
  // sum of n+2 reads it, at any sample spacing of 8 or more.
  logic update_x_clk;
  sample_t update_x_i [TAP_LANES];
  sample_t update_x_q [TAP_LANES];

  pcec_icg u_update_x_gate (
    .clk(clk),
    .enable(p_active && p_update),
    .scan_en(scan_en),
    .gclk(update_x_clk)
  );

  always_ff @(posedge update_x_clk) begin
    for (int l = 0; l < TAP_LANES - 1; l++) begin
      update_x_i[l] <= mux_x_i[l+1];
      update_x_q[l] <= mux_x_q[l+1];
    end
    update_x_i[TAP_LANES-1] <= tail_i;
    update_x_q[TAP_LANES-1] <= tail_q;
  end

  // track the update stages
  logic u1_active;
  logic [GROUP_BITS-1:0] u1_group;
  logic u1_walk;
  logic u2_active;
  logic [GROUP_BITS-1:0] u2_group;
  logic u2_walk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1_active <= 1'b0;
      u1_group <= '0;
      u1_walk <= 1'b0;
      u2_active <= 1'b0;
      u2_group <= '0;
      u2_walk <= 1'b0;
    end else begin
      u1_active <= !seed_load && p_active && p_update;
      u1_group <= p_group;
      u1_walk <= p_walk;
      u2_active <= !seed_load && u1_active;
      u2_group <= u1_group;
      u2_walk <= u1_walk;
    end
  end

  // A walk pass moves the taps with the write of its last group.
  assign walk_point = u2_active && u2_walk && (u2_group == '0);

  // Copy e(n) from the output register as the update pass reads its first
  // group, so that the gradient multipliers see the error change together
  // with their samples and not when the output register next loads.
  logic error_clk;
  sample_t error_i;
  sample_t error_q;

  pcec_icg u_error_gate (
    .clk(clk),
    .enable(p_active && p_update && (p_group == FIRST_GROUP)),
    .scan_en(scan_en),
    .gclk(error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_i <= can_i;
    error_q <= can_q;
  end

  // form e(n) conj(x(n-k))
  logic gradient_clk;
  logic signed [24:0] gradient_i [TAP_LANES];
  logic signed [24:0] gradient_q [TAP_LANES];

  pcec_icg u_gradient_gate (
    .clk(clk),
    .enable(u1_active),
    .scan_en(scan_en),
    .gclk(gradient_clk)
  );

  always_ff @(posedge gradient_clk) begin
    for (int l = 0; l < TAP_LANES; l++) begin
      gradient_i[l] <= error_i * update_x_i[l] + error_q * update_x_q[l];
      gradient_q[l] <= error_q * update_x_i[l] - error_i * update_x_q[l];
    end
  end

  // scale, add and write, or write the seeds
  logic [GROUP_BITS-1:0] write_group;
  coef_t new_i [TAP_LANES];
  coef_t new_q [TAP_LANES];

  assign write_group = seed_run ? seed_group : u2_group;

  always_comb begin
    for (int l = 0; l < TAP_LANES; l++) begin
      automatic int tap = int'(write_group) * TAP_LANES + l;
      automatic logic signed [24:0] delta_i = gradient_i[l] >>> mu_shift;
      automatic logic signed [24:0] delta_q = gradient_q[l] >>> mu_shift;
      if (seed_run) begin
        if (tap == int'(seed_cursor_q)) begin
          new_i[l] = seed_first_i;
          new_q[l] = seed_first_q;
        end else if (tap == int'(seed_cursor_q) + 1) begin
          new_i[l] = seed_second_i;
          new_q[l] = seed_second_q;
        end else begin
          new_i[l] = '0;
          new_q[l] = '0;
        end
      end else begin
        new_i[l] = sat18(26'(tap_i[tap]) + 26'(delta_i));
        new_q[l] = sat18(26'(tap_q[tap]) + 26'(delta_q));
      end
    end
  end

  // Group 0 is written in the cycle the taps move, so its neighbours take
  // the values being written rather than the registers.
  coef_t settled_i [N_TAPS];
  coef_t settled_q [N_TAPS];
  coef_t moved_i [N_TAPS];
  coef_t moved_q [N_TAPS];

  always_comb begin
    for (int k = 0; k < N_TAPS; k++) begin
      if (k < TAP_LANES) begin
        settled_i[k] = new_i[k % TAP_LANES];
        settled_q[k] = new_q[k % TAP_LANES];
      end else begin
        settled_i[k] = tap_i[k];
        settled_q[k] = tap_q[k];
      end
    end
    for (int k = 0; k < N_TAPS; k++) begin
      moved_i[k] = '0;
      moved_q[k] = '0;
      if (walk_later && k + 1 < N_TAPS) begin
        moved_i[k] = settled_i[(k + 1) % N_TAPS];
        moved_q[k] = settled_q[(k + 1) % N_TAPS];
      end else if (!walk_later && k >= 1) begin
        moved_i[k] = settled_i[(k + N_TAPS - 1) % N_TAPS];
        moved_q[k] = settled_q[(k + N_TAPS - 1) % N_TAPS];
      end
    end
  end

  // Hold the write data of a group at the taps' own values outside its own
  // write, so that the closed tap registers do not see the update data move.
  // Held at zero instead, they saw two edges on every set bit in each write.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;
    logic group_write;

    assign group_write = (seed_run || u2_active) && (write_group == GROUP_BITS'(g));

    pcec_icg u_tap_gate (
      .clk(clk),
      .enable(group_write || walk_move),
      .scan_en(scan_en),
      .gclk(group_clk)
    );

    for (genvar l = 0; l < TAP_LANES; l++) begin : g_lane
      localparam int TAP = g * TAP_LANES + l;

      if (TAP < N_TAPS) begin : g_tap
        coef_t value_i;
        coef_t value_q;
        coef_t write_i;
        coef_t write_q;

        assign write_i = group_write ? new_i[l] : value_i;
        assign write_q = group_write ? new_q[l] : value_q;

        always_ff @(posedge group_clk) begin
          if (walk_move) begin
            value_i <= moved_i[TAP];
            value_q <= moved_q[TAP];
          end else begin
            value_i <= write_i;
            value_q <= write_q;
          end
        end

        assign tap_i[TAP] = value_i;
        assign tap_q[TAP] = value_q;
      end else begin : g_empty
        assign tap_i[TAP] = '0;
        assign tap_q[TAP] = '0;
      end
    end
  end

  // Read the group codes past the last group as zero taps, so that no
  // index leaves the array.
  for (genvar t = SLOTS; t < ADDRESSED_SLOTS; t++) begin : g_unused
    assign tap_i[t] = '0;
    assign tap_q[t] = '0;
  end

endmodule
