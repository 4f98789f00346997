// Received sample input

module pcec_rx_in (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,

  output logic smp_valid,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic smp_drop
);

  // count the cycles until the next sample may be accepted
  logic [2:0] holdoff;
  logic accept;

  assign accept = rx_valid && (holdoff == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= 3'd0;
      smp_valid <= 1'b0;
      smp_drop <= 1'b0;
    end else begin
      smp_valid <= accept;
      smp_drop <= rx_valid && !accept;
      if (accept) begin
        holdoff <= 3'd7;
      end else if (holdoff != 3'd0) begin
        holdoff <= holdoff - 3'd1;
      end
    end
  end

  // Load the data register only while a sample may be accepted. Its value
  // counts only in the cycle of smp_valid, after which holdoff keeps the gate
  // closed. The enable comes from holdoff alone, because rx_valid in a gate's
  // enable is checked against the gate's clock pin, a stage ahead of the
  // registers, and took 0.5 ns from the input budget.
  logic sample_clk;

  pcec_icg u_sample_gate (
    .clk(clk),
    .enable(holdoff == 3'd0),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    smp_i <= rx_i;
    smp_q <= rx_q;
  end

endmodule
