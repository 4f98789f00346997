// Replica skid buffer

module pcec_rep_in (
  input  logic clk,
  input  logic rst_n,

  input  logic rep_valid,
  input  logic [9:0] rep_i,
  input  logic [9:0] rep_q,
  output logic rep_ready,

  input  logic enable,
  input  logic flush,
  input  logic pop,
  output logic head_valid,
  output logic [9:0] head_i,
  output logic [9:0] head_q
);

  logic second_valid;
  logic [9:0] second_i;
  logic [9:0] second_q;
  logic take;
  logic head_valid_next;
  logic second_valid_next;

  assign take = rep_valid && rep_ready;

  // find the occupancy after this cycle
  always_comb begin
    head_valid_next = head_valid;
    second_valid_next = second_valid;
    if (flush) begin
      head_valid_next = 1'b0;
      second_valid_next = 1'b0;
    end else if (take && !pop) begin
      head_valid_next = 1'b1;
      second_valid_next = head_valid;
    end else if (pop && !take) begin
      head_valid_next = second_valid;
      second_valid_next = 1'b0;
    end
  end

  // raise ready only while the second entry stays free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      rep_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
      rep_ready <= enable && !second_valid_next;
    end
  end

  // The entries hold through a feedback mux instead of a clock gate,
  // because this unit has no scan enable to drive the gate's test pin.
  always_ff @(posedge clk) begin
    if (take && (!head_valid || (pop && !second_valid))) begin
      head_i <= rep_i;
      head_q <= rep_q;
    end else if (pop && second_valid) begin
      head_i <= second_i;
      head_q <= second_q;
    end
    if (take && head_valid && !pop) begin
      second_i <= rep_i;
      second_q <= rep_q;
    end
  end

endmodule
