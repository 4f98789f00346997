// CORDIC, vectoring and rotation

module pcec_cordic
  import pcec_tables_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic rotation,
  input  logic [28:0] in_x,
  input  logic [28:0] in_y,
  input  logic [15:0] in_angle,
  output logic busy,
  output logic [15:0] angle,
  output logic [29:0] out_x,
  output logic [29:0] out_y
);

  localparam int WIDTH = 30;
  localparam logic [3:0] LAST_ITERATION = 4'(CORDIC_ITERATIONS - 1);

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [3:0] iteration;
  logic rotating;

  // clock gate open during reset
  logic in_reset;

  assign in_reset = ~rst_n;

  // Turn by half a turn first: a vector in the left half plane, or a
  // rotation of a quarter turn or more.
  logic signed [WIDTH-1:0] wide_x;
  logic signed [WIDTH-1:0] wide_y;
  logic half_turn;
  logic signed [WIDTH-1:0] first_x;
  logic signed [WIDTH-1:0] first_y;
  logic [15:0] first_angle;

  assign wide_x = WIDTH'(signed'(in_x));
  assign wide_y = WIDTH'(signed'(in_y));
  assign half_turn = rotation ? in_angle[15] ^ in_angle[14] : in_x[28];
  assign first_x = half_turn ? -wide_x : wide_x;
  assign first_y = half_turn ? -wide_y : wide_y;

  always_comb begin
    if (rotation) begin
      first_angle = {in_angle[15] ^ half_turn, in_angle[14:0]};
    end else begin
      first_angle = {half_turn, 15'd0};
    end
  end

  // One micro-rotation: towards y = 0 when vectoring, towards z = 0 when rotating
  logic signed [WIDTH-1:0] x_step;
  logic signed [WIDTH-1:0] y_step;
  logic forward;
  logic signed [WIDTH-1:0] next_x;
  logic signed [WIDTH-1:0] next_y;
  logic [15:0] next_angle;
  logic [15:0] step_angle;

  assign x_step = x >>> iteration;
  assign y_step = y >>> iteration;
  assign step_angle = cordic_angle(iteration);
  assign forward = rotating ? ~angle[15] : y[WIDTH-1];

  always_comb begin
    if (forward) begin
      next_x = x - y_step;
      next_y = y + x_step;
      next_angle = angle - step_angle;
    end else begin
      next_x = x + y_step;
      next_y = y - x_step;
      next_angle = angle + step_angle;
    end
  end

  // vector and angle registers
  logic vector_clk;

  pcec_icg u_vector_gate (
    .clk(clk),
    .enable(start | busy | in_reset),
    .scan_en(scan_en),
    .gclk(vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      angle <= '0;
      rotating <= 1'b0;
    end else if (start) begin
      x <= first_x;
      y <= first_y;
      angle <= first_angle;
      rotating <= rotation;
    end else begin
      x <= next_x;
      y <= next_y;
      angle <= next_angle;
    end
  end

  assign out_x = x;
  assign out_y = y;

  // iteration control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      iteration <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        iteration <= '0;
      end else if (busy) begin
        busy <= iteration != LAST_ITERATION;
        iteration <= iteration + 4'd1;
      end
    end
  end

endmodule
