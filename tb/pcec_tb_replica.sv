// Delay buffer model
`timescale 1ns/1ps

module pcec_tb_replica (
  input  logic clk,
  input  logic rep_ready,
  input  logic dly_valid,
  input  logic [23:0] dly_value,

  // first received sample after a request, in file numbering
  input  int next_sample,
  input  int tx_origin,
  input  int latency,
  input  logic stall,
  input  logic gaps,
  // transfers allowed since the last request
  input  int cap,

  output logic rep_valid,
  output int line
);

  int index;
  int countdown;
  int base;
  int unsigned random_state;

  // Present an arbitrary old stream until the first request, so that the
  // first request also meets a stale sample.
  initial begin
    rep_valid = 1'b1;
    base = 777;
    index = 0;
    line = base;
    countdown = 0;
    random_state = 32'h2545F491;
  end

  function automatic bit chance(int unsigned one_in);
    random_state = random_state * 1664525 + 1013904223;
    return (random_state >> 16) % one_in == 0;
  endfunction

  always @(posedge clk) begin
    if (dly_valid) begin
      // drop the presented sample and start the new stream
      base <= next_sample - int'(dly_value) + tx_origin;
      index <= 0;
      line <= next_sample - int'(dly_value) + tx_origin;
      if (latency <= 1) begin
        rep_valid <= !stall;
        countdown <= 0;
      end else begin
        rep_valid <= 1'b0;
        countdown <= latency - 1;
      end
    end else if (countdown > 0) begin
      // present sample 0 after the latency
      countdown <= countdown - 1;
      if (countdown == 1)
        rep_valid <= 1'b1;
    end else if (rep_valid && rep_ready) begin
      // advance, with a gap now and then
      index <= index + 1;
      line <= base + index + 1;
      if (stall || (gaps && chance(8)) || index + 1 >= cap)
        rep_valid <= 1'b0;
    end else if (!rep_valid && !stall && index < cap) begin
      // resume after a gap, a stall or a raised cap
      rep_valid <= 1'b1;
    end
  end

endmodule
