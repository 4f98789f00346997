// Received sample input

module pcec_rx_in (
  input  logic clk,
  input  logic rst_n,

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

  // The data register loads every cycle, so it needs no clock gate. Its
  // value only counts in the cycle of smp_valid.
  always_ff @(posedge clk) begin
    smp_i <= rx_i;
    smp_q <= rx_q;
  end

endmodule
