// Replica skid buffer

module pcec_rep_in (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic rep_valid,
  input  logic [9:0] rep_i,
  input  logic [9:0] rep_q,
  output logic rep_ready,

  input  logic enable,
  input  logic flush,
  input  logic pop,
  output logic head_valid,
  output logic [9:0] head_i,
  output logic [9:0] head_q,
  output logic pair_valid
);

  logic second_valid;
  logic [9:0] second_i;
  logic [9:0] second_q;
  logic take;
  logic head_valid_next;
  logic second_valid_next;

  assign take = rep_valid && rep_ready;
  assign pair_valid = second_valid;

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

  // entry loads
  logic head_load;
  logic second_load;
  logic head_clk;
  logic second_clk;

  assign head_load = (take && (!head_valid || (pop && !second_valid))) || (pop && second_valid);
  assign second_load = take && head_valid && !pop;

  pcec_icg u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  pcec_icg u_second_gate (
    .clk(clk),
    .enable(second_load),
    .scan_en(scan_en),
    .gclk(second_clk)
  );

  // shift the second entry forward on a pop
  always_ff @(posedge head_clk) begin
    if (pop && second_valid) begin
      head_i <= second_i;
      head_q <= second_q;
    end else begin
      head_i <= rep_i;
      head_q <= rep_q;
    end
  end

  always_ff @(posedge second_clk) begin
    second_i <= rep_i;
    second_q <= rep_q;
  end

endmodule
