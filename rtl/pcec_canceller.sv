// Echo canceller

module pcec_canceller
  import pcec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  input  logic line_push,
  input  logic [9:0] push_i,
  input  logic [9:0] push_q,

  input  logic nco_load,
  input  logic [23:0] seed_frequency,
  input  logic seed_load,
  input  logic [4:0] seed_cursor,
  input  logic [2:0] seed_frac,
  input  logic [17:0] seed_gain_i,
  input  logic [17:0] seed_gain_q,

  input  logic cancel_on,
  input  logic [4:0] mu_shift,
  input  logic [4:0] ft_shift,
  input  logic ft_enable,
  output logic [23:0] frequency,

  input  logic walk_enable,
  input  logic walk_allow_later,
  input  logic walk_allow_earlier,
  input  logic replica_pair,
  input  logic tracking,
  output logic walk_step,
  output logic walk_later,
  output logic walk_hold,
  output logic walk_second,
  output logic [17:0] walk_status,

  output logic can_valid,
  output logic [11:0] can_i,
  output logic [11:0] can_q
);

  localparam int TRACK_INTERVAL_BITS = 8;
  localparam int WALK_INTERVAL_BITS = 9;
  localparam logic [WALK_INTERVAL_BITS-1:0] LAST_TAP = WALK_INTERVAL_BITS'(N_TAPS - 1);

  logic step_valid;
  logic [23:0] step_frequency;
  logic x_valid;
  logic [11:0] x_i;
  logic [11:0] x_q;

  pcec_nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(nco_load),
    .load_frequency(seed_frequency),
    .step_valid(step_valid),
    .step_frequency(step_frequency),
    .frequency(frequency),
    .push(line_push),
    .push_i(push_i),
    .push_q(push_q),
    .x_valid(x_valid),
    .x_i(x_i),
    .x_q(x_q)
  );

  logic [17:0] seed_main_i;
  logic [17:0] seed_main_q;
  logic cursor_valid;
  logic [17:0] cursor_i;
  logic [17:0] cursor_q;
  logic walk_request;
  logic walk_move;
  logic walk_double;
  logic walk_point;
  logic [4:0] probe_tap;
  logic probe_valid;
  logic [17:0] probe_i;
  logic [17:0] probe_q;

  pcec_lms_fir u_fir (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .cancel_on(cancel_on),
    .line_push(line_push),
    .x_valid(x_valid),
    .x_i(x_i),
    .x_q(x_q),
    .seed_load(seed_load),
    .seed_cursor(seed_cursor),
    .seed_frac(seed_frac),
    .seed_gain_i(seed_gain_i),
    .seed_gain_q(seed_gain_q),
    .seed_main_i(seed_main_i),
    .seed_main_q(seed_main_q),
    .mu_shift(mu_shift),
    .walk_request(walk_request),
    .walk_later(walk_later),
    .walk_move(walk_move),
    .walk_double(walk_double),
    .walk_point(walk_point),
    .cursor_valid(cursor_valid),
    .cursor_i(cursor_i),
    .cursor_q(cursor_q),
    .probe_tap(probe_tap),
    .probe_valid(probe_valid),
    .probe_i(probe_i),
    .probe_q(probe_q),
    .can_valid(can_valid),
    .can_i(can_i),
    .can_q(can_q)
  );

  // Count cancelled samples from the seed. The first one is m = 0, and a
  // tracking step is taken at m = 256, 512 and so on.
  logic count_clk;
  logic [WALK_INTERVAL_BITS-1:0] track_count;
  logic track_started;
  logic walk_started;
  logic track_sample;

  assign track_sample = smp_valid && cancel_on && ft_enable && track_started && (track_count[TRACK_INTERVAL_BITS-1:0] == '0);

  pcec_icg u_count_gate (
    .clk(clk),
    .enable(seed_load || (smp_valid && cancel_on)),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_count <= '0;
      track_started <= 1'b0;
      walk_started <= 1'b0;
    end else if (seed_load) begin
      track_count <= '0;
      track_started <= 1'b0;
      walk_started <= 1'b0;
    end else begin
      track_count <= track_count + 1'b1;
      track_started <= 1'b1;
      if (track_count == '1) begin
        walk_started <= 1'b1;
      end
    end
  end

  // Clock gates of reset registers stay open during reset, so they also take their reset values on clock edges.
  logic in_reset;

  assign in_reset = !rst_n;

  // Clock the tracking, walk and tap-energy control only while one of them is
  // busy. The enable is formed at the end of the module.
  logic control_enable;
  logic control_clk;

  pcec_icg u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  // Take the cursor tap as the sum of the marked sample reads it, and apply
  // the new word with the push of the second sample after that one. The
  // word is ready 6 cycles after the tap, 2 cycles early when the cursor
  // pair is read last and samples are 8 cycles apart.
  logic track_armed;
  logic track_pending;
  logic track_seen;
  logic track_take;
  logic [4:0] track_stage;

  assign track_take = track_armed && cursor_valid;
  assign step_valid = track_pending && smp_valid && track_seen;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_armed <= 1'b0;
      track_pending <= 1'b0;
      track_seen <= 1'b0;
      track_stage <= '0;
    end else if (seed_load) begin
      track_armed <= 1'b0;
      track_pending <= 1'b0;
      track_seen <= 1'b0;
      track_stage <= '0;
    end else begin
      track_stage <= {track_stage[3:0], track_take};
      if (track_sample) begin
        track_armed <= 1'b1;
        track_pending <= 1'b1;
        track_seen <= 1'b0;
      end else begin
        if (cursor_valid) begin
          track_armed <= 1'b0;
        end
        if (step_valid) begin
          track_pending <= 1'b0;
        end
        if (smp_valid) begin
          track_seen <= 1'b1;
        end
      end
    end
  end

  // Read tap k for the walk in tracking sample m = 512 i + k, from m = 512 on.
  // A scan that WALK_ENABLE cuts stops at that tap, so that no decision
  // mixes its sums with those of an earlier scan.
  logic scan_active;
  logic scan_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_last <= 1'b0;
      probe_tap <= '0;
    end else if (seed_load) begin
      scan_active <= 1'b0;
      scan_last <= 1'b0;
      probe_tap <= '0;
    end else if (smp_valid) begin
      scan_active <= cancel_on && walk_enable && walk_started && (track_count <= LAST_TAP)
                     && (track_count == '0 || scan_active);
      scan_last <= track_count == LAST_TAP;
      probe_tap <= 5'(track_count);
    end
  end

  // take the top ten bits of each component, and the tap's region
  logic energy_take;
  logic level_clk;
  logic signed [9:0] level_i;
  logic signed [9:0] level_q;
  logic level_valid;
  logic level_first;
  logic level_before;
  logic level_pair;
  logic level_last;

  assign energy_take = probe_valid && scan_active;

  pcec_icg u_level_gate (
    .clk(clk),
    .enable(energy_take),
    .scan_en(scan_en),
    .gclk(level_clk)
  );

  always_ff @(posedge level_clk) begin
    level_i <= probe_i[17:8];
    level_q <= probe_q[17:8];
  end

  // The tap flags are read only behind level_valid and energy_valid, so
  // they may hold stale values while the control clock stops.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= 1'b0;
      level_first <= 1'b0;
      level_before <= 1'b0;
      level_pair <= 1'b0;
      level_last <= 1'b0;
    end else begin
      level_valid <= energy_take && !seed_load;
      level_first <= probe_tap == 5'd0;
      level_before <= probe_tap < seed_cursor;
      level_pair <= (probe_tap == seed_cursor) || (probe_tap == seed_cursor + 5'd1);
      level_last <= scan_last;
    end
  end

  // square
  logic energy_clk;
  logic signed [19:0] square_i;
  logic signed [19:0] square_q;
  logic [19:0] energy;
  logic energy_valid;
  logic energy_first;
  logic energy_before;
  logic energy_pair;
  logic energy_last;

  pcec_icg u_energy_gate (
    .clk(clk),
    .enable(level_valid),
    .scan_en(scan_en),
    .gclk(energy_clk)
  );

  assign square_i = level_i * level_i;
  assign square_q = level_q * level_q;

  always_ff @(posedge energy_clk) begin
    energy <= $unsigned(square_i) + $unsigned(square_q);
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
      energy_first <= 1'b0;
      energy_before <= 1'b0;
      energy_pair <= 1'b0;
      energy_last <= 1'b0;
    end else begin
      energy_valid <= level_valid && !seed_load;
      energy_first <= level_first;
      energy_before <= level_before;
      energy_pair <= level_pair;
      energy_last <= level_last;
    end
  end

  // sum the energy before, in and after the cursor pair
  logic sum_clk;
  logic [23:0] before_sum;
  logic [23:0] pair_sum;
  logic [23:0] after_sum;
  logic energy_after;

  assign energy_after = !energy_before && !energy_pair;

  pcec_icg u_sum_gate (
    .clk(clk),
    .enable(energy_valid),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    before_sum <= (energy_first ? 24'd0 : before_sum) + (energy_before ? 24'(energy) : 24'd0);
    pair_sum <= (energy_first ? 24'd0 : pair_sum) + (energy_pair ? 24'(energy) : 24'd0);
    after_sum <= (energy_first ? 24'd0 : after_sum) + (energy_after ? 24'(energy) : 24'd0);
  end

  // decide after the last tap
  logic decide;
  logic [24:0] before_margin;
  logic [24:0] after_margin;
  logic later_wanted;
  logic earlier_wanted;

  assign before_margin = 25'(before_sum) + 25'(pair_sum >> 1);
  assign after_margin = 25'(after_sum) + 25'(pair_sum >> 1);

  // Want a step only while still tracking, so that a START or ABORT taken
  // before the decision cycle leaves the scan without a decision.
  assign later_wanted = tracking && (25'(after_sum) > before_margin);
  assign earlier_wanted = tracking && (25'(before_sum) > after_margin);

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= energy_valid && energy_last && !seed_load;
    end
  end

  // Arm the step for the next sample's update pass, which moves the taps
  // with its last write. An earlier step needs two replica samples waiting.
  logic walk_armed;
  logic hold_pending;
  logic double_pending;
  logic walk_short;
  logic walk_limit;
  logic [7:0] later_steps;
  logic [7:0] earlier_steps;

  assign walk_request = walk_armed;
  assign walk_move = walk_point && (walk_later || replica_pair);
  assign walk_step = walk_move;
  assign walk_hold = (walk_move && walk_later) || hold_pending;
  assign walk_double = (walk_move && !walk_later) || double_pending;
  assign walk_status = {walk_short, walk_limit, earlier_steps, later_steps};

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_armed <= 1'b0;
      walk_later <= 1'b0;
      hold_pending <= 1'b0;
      double_pending <= 1'b0;
      walk_second <= 1'b0;
    end else if (seed_load) begin
      walk_armed <= 1'b0;
      walk_later <= 1'b0;
      hold_pending <= 1'b0;
      double_pending <= 1'b0;
      walk_second <= 1'b0;
    end else begin
      walk_second <= smp_valid && walk_double;
      if (decide && later_wanted && walk_allow_later) begin
        walk_armed <= 1'b1;
        walk_later <= 1'b1;
      end else if (decide && !later_wanted && earlier_wanted && walk_allow_earlier) begin
        walk_armed <= 1'b1;
        walk_later <= 1'b0;
      end else if (smp_valid) begin
        walk_armed <= 1'b0;
      end
      if (smp_valid) begin
        hold_pending <= 1'b0;
        double_pending <= 1'b0;
      end else if (walk_move) begin
        hold_pending <= walk_later;
        double_pending <= !walk_later;
      end
    end
  end

  // count the steps and keep the reasons for steps not taken
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_short <= 1'b0;
      walk_limit <= 1'b0;
      later_steps <= '0;
      earlier_steps <= '0;
    end else if (seed_load) begin
      walk_short <= 1'b0;
      walk_limit <= 1'b0;
      later_steps <= '0;
      earlier_steps <= '0;
    end else begin
      if (walk_point && !walk_move && tracking) begin
        walk_short <= 1'b1;
      end
      if (decide && ((later_wanted && !walk_allow_later) || (!later_wanted && earlier_wanted && !walk_allow_earlier))) begin
        walk_limit <= 1'b1;
      end
      if (walk_move && tracking && walk_later && (later_steps != '1)) begin
        later_steps <= later_steps + 8'd1;
      end
      if (walk_move && tracking && !walk_later && (earlier_steps != '1)) begin
        earlier_steps <= earlier_steps + 8'd1;
      end
    end
  end

  // take the moved cursor tap as the new phase reference
  logic walk_take_pending;
  logic walk_take;
  logic walk_reference;

  assign walk_take = walk_take_pending && cursor_valid;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_take_pending <= 1'b0;
      walk_reference <= 1'b0;
    end else if (seed_load) begin
      walk_take_pending <= 1'b0;
      walk_reference <= 1'b0;
    end else begin
      walk_reference <= walk_take;
      if (walk_move) begin
        walk_take_pending <= 1'b1;
      end else if (walk_take) begin
        walk_take_pending <= 1'b0;
      end
    end
  end

  // enable on a seed, a tracking step under way, a tap scan in the energy
  // pipeline, or a walk decision, move or reference take
  assign control_enable = seed_load
                          || track_sample || track_armed || track_pending || (track_stage != '0) || !track_seen
                          || energy_take || level_valid || energy_valid || decide
                          || walk_point || walk_armed || hold_pending || double_pending || walk_second
                          || walk_take_pending || walk_reference || in_reset;

  // hold the cursor tap and the reference
  logic cursor_clk;
  logic signed [17:0] current_i;
  logic signed [17:0] current_q;

  pcec_icg u_cursor_gate (
    .clk(clk),
    .enable(track_take || walk_take),
    .scan_en(scan_en),
    .gclk(cursor_clk)
  );

  always_ff @(posedge cursor_clk) begin
    current_i <= cursor_i;
    current_q <= cursor_q;
  end

  logic reference_clk;
  logic signed [17:0] reference_i;
  logic signed [17:0] reference_q;

  pcec_icg u_reference_gate (
    .clk(clk),
    .enable(seed_load || step_valid || walk_reference),
    .scan_en(scan_en),
    .gclk(reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (seed_load) begin
      reference_i <= seed_main_i;
      reference_q <= seed_main_q;
    end else begin
      reference_i <= current_i;
      reference_q <= current_q;
    end
  end

  // share one multiplier, Re(w_ref) Im(w_c) first, then Im(w_ref) Re(w_c)
  logic factor_clk;
  logic signed [17:0] factor_a;
  logic signed [17:0] factor_b;

  pcec_icg u_factor_gate (
    .clk(clk),
    .enable(track_take || track_stage[0]),
    .scan_en(scan_en),
    .gclk(factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    if (track_take) begin
      factor_a <= reference_i;
      factor_b <= cursor_q;
    end else begin
      factor_a <= reference_q;
      factor_b <= current_i;
    end
  end

  logic product_clk;
  logic signed [35:0] cross_product;

  pcec_icg u_product_gate (
    .clk(clk),
    .enable(track_stage[0] || track_stage[1]),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    cross_product <= factor_a * factor_b;
  end

  logic drift_clk;
  logic signed [36:0] drift;

  pcec_icg u_drift_gate (
    .clk(clk),
    .enable(track_stage[1] || track_stage[2]),
    .scan_en(scan_en),
    .gclk(drift_clk)
  );

  always_ff @(posedge drift_clk) begin
    if (track_stage[1]) begin
      drift <= 37'(cross_product);
    end else begin
      drift <= drift - 37'(cross_product);
    end
  end

  // scale and saturate the step, then form the new word
  logic step_clk;
  logic signed [36:0] scaled;
  logic [23:0] step;

  assign scaled = drift >>> ft_shift;

  pcec_icg u_step_gate (
    .clk(clk),
    .enable(track_stage[3]),
    .scan_en(scan_en),
    .gclk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (scaled > 37'sd8388607) begin
      step <= 24'h7fffff;
    end else if (scaled < -37'sd8388608) begin
      step <= 24'h800000;
    end else begin
      step <= scaled[23:0];
    end
  end

  logic word_clk;

  pcec_icg u_word_gate (
    .clk(clk),
    .enable(track_stage[4]),
    .scan_en(scan_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    step_frequency <= frequency + step;
  end

endmodule
