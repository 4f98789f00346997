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
  input  logic [17:0] seed_gain,

  input  logic cancel_on,
  input  logic [4:0] mu_shift,
  input  logic [4:0] ft_shift,
  input  logic ft_enable,
  output logic [23:0] frequency,

  output logic can_valid,
  output logic [11:0] can_i,
  output logic [11:0] can_q
);

  localparam int TRACK_INTERVAL_BITS = 8;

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

  logic [17:0] seed_main;
  logic cursor_valid;
  logic [17:0] cursor_i;
  logic [17:0] cursor_q;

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
    .seed_gain(seed_gain),
    .seed_main(seed_main),
    .mu_shift(mu_shift),
    .cursor_valid(cursor_valid),
    .cursor_i(cursor_i),
    .cursor_q(cursor_q),
    .can_valid(can_valid),
    .can_i(can_i),
    .can_q(can_q)
  );

  // Count cancelled samples from the seed. The first one is m = 0, and a
  // tracking step is taken at m = 256, 512 and so on.
  logic count_clk;
  logic [TRACK_INTERVAL_BITS-1:0] track_count;
  logic track_started;
  logic track_sample;

  assign track_sample = smp_valid && cancel_on && ft_enable && track_started && (track_count == '0);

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
    end else if (seed_load) begin
      track_count <= '0;
      track_started <= 1'b0;
    end else begin
      track_count <= track_count + 1'b1;
      track_started <= 1'b1;
    end
  end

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

  always_ff @(posedge clk or negedge rst_n) begin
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

  // hold the cursor tap and the reference
  logic cursor_clk;
  logic signed [17:0] current_i;
  logic signed [17:0] current_q;

  pcec_icg u_cursor_gate (
    .clk(clk),
    .enable(track_take),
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
    .enable(seed_load || step_valid),
    .scan_en(scan_en),
    .gclk(reference_clk)
  );

  always_ff @(posedge reference_clk) begin
    if (seed_load) begin
      reference_i <= seed_main;
      reference_q <= '0;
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
