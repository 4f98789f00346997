// APB master rules

module mutant10_apb_rules (
  input logic pclk,
  input logic psel,
  input logic penable,
  input logic pwrite,
  input logic [7:0] paddr,
  input logic [31:0] pwdata,
  input logic pready
);

  // bus values at the last pclk edge
  logic last_psel = 1'b0;
  logic last_penable = 1'b0;
  logic last_pwrite = 1'b0;
  logic [7:0] last_paddr = '0;
  logic [31:0] last_pwdata = '0;
  logic last_pready = 1'b0;

  always_ff @(posedge pclk) begin
    last_psel <= psel;
    last_penable <= penable;
    last_pwrite <= pwrite;
    last_paddr <= paddr;
    last_pwdata <= pwdata;
    last_pready <= pready;
  end

  logic hold_transfer;
  logic transfer_done;

  assign hold_transfer = last_psel & ~(last_penable & last_pready);
  assign transfer_done = last_psel & last_penable & last_pready;

  // Keep the transfer on the bus until it completes
  always_comb begin
    assume (!penable || psel);
    if (hold_transfer) begin
      assume (psel && penable && pwrite == last_pwrite && paddr == last_paddr && pwdata == last_pwdata);
    end
    if (!last_psel || transfer_done) begin
      assume (!penable);
    end
  end

endmodule
