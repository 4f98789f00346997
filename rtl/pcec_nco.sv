// Replica rotator

module pcec_nco
  import pcec_tables_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic load,
  input  logic [23:0] load_frequency,
  input  logic step_valid,
  input  logic [23:0] step_frequency,
  output logic [23:0] frequency,

  input  logic push,
  input  logic [9:0] push_i,
  input  logic [9:0] push_q,
  output logic x_valid,
  output logic [11:0] x_i,
  output logic [11:0] x_q
);

  // advance the phase and frequency words
  logic [23:0] phase;
  logic [23:0] increment;
  logic phase_clk;
  logic frequency_clk;

  // A new word that arrives with a push already counts for that push's
  // phase increment.
  assign increment = step_valid ? step_frequency : frequency;

  pcec_icg u_phase_gate (
    .clk(clk),
    .enable(load || push),
    .scan_en(scan_en),
    .gclk(phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (load) begin
      phase <= '0;
    end else begin
      phase <= phase + increment;
    end
  end

  pcec_icg u_frequency_gate (
    .clk(clk),
    .enable(load || step_valid),
    .scan_en(scan_en),
    .gclk(frequency_clk)
  );

  always_ff @(posedge frequency_clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
    end else if (load) begin
      frequency <= load_frequency;
    end else begin
      frequency <= step_frequency;
    end
  end

  // look up sine and cosine by quadrant
  logic [9:0] angle;
  logic [1:0] quadrant;
  logic [10:0] near;
  logic [10:0] far;
  logic signed [11:0] sine;
  logic signed [11:0] cosine;

  assign angle = phase[23:14];
  assign quadrant = angle[9:8];
  assign near = sine_quarter({1'b0, angle[7:0]});
  assign far = sine_quarter(9'd256 - {1'b0, angle[7:0]});

  always_comb begin
    sine = $signed({1'b0, quadrant[0] ? far : near});
    cosine = $signed({1'b0, quadrant[0] ? near : far});
    if (quadrant[1]) begin
      sine = -sine;
    end
    if (quadrant[0] ^ quadrant[1]) begin
      cosine = -cosine;
    end
  end

  // register the table values and the replica
  logic lookup_clk;
  logic signed [11:0] rot_cos;
  logic signed [11:0] rot_sin;
  logic signed [9:0] rot_i;
  logic signed [9:0] rot_q;

  pcec_icg u_lookup_gate (
    .clk(clk),
    .enable(push),
    .scan_en(scan_en),
    .gclk(lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    rot_cos <= cosine;
    rot_sin <= sine;
    rot_i <= push_i;
    rot_q <= push_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= push;
    end
  end

  // rotate, for the filter to write into its delay line
  logic signed [21:0] product_i;
  logic signed [21:0] product_q;

  assign product_i = rot_i * rot_cos - rot_q * rot_sin;
  assign product_q = rot_i * rot_sin + rot_q * rot_cos;
  assign x_i = 12'(product_i >>> 10);
  assign x_q = 12'(product_q >>> 10);

endmodule
