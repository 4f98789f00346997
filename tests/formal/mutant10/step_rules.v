// Input rules of the global clock

module mutant10_step_rules (
  input clk,
  input pclk,
  input rst_n,
  input prst_n,
  input scan_en
);

  reg past_clk = 1'b0;
  reg past_pclk = 1'b0;
  reg past_rst_n = 1'b0;
  reg past_prst_n = 1'b0;
  reg started = 1'b0;

  always @($global_clock) begin
    past_clk <= clk;
    past_pclk <= pclk;
    past_rst_n <= rst_n;
    past_prst_n <= prst_n;
    started <= 1'b1;
  end

  wire clk_rise = clk & ~past_clk;
  wire pclk_rise = pclk & ~past_pclk;

  // Change at most one clock or reset in a step, so that no edge races another
  always @* begin
    if (started) begin
      assume ((clk != past_clk) + (pclk != past_pclk) + (rst_n != past_rst_n) + (prst_n != past_prst_n) <= 1);
    end
    assume (!scan_en);
  end

`ifdef SYNCED_RESETS
  // Count edges of each clock in reset and since the last pclk edge
  reg clk_rose = 1'b0;
  reg pclk_rose = 1'b0;
  reg [1:0] clk_edges_in_reset = 2'd0;
  reg [1:0] pclk_edges_in_reset = 2'd0;
  reg [1:0] clk_edges_per_pclk = 2'd0;

  always @($global_clock) begin
    clk_rose <= clk_rise;
    pclk_rose <= pclk_rise;
    if (rst_n) begin
      clk_edges_in_reset <= 2'd0;
    end else if (clk_rise && clk_edges_in_reset != 2'd2) begin
      clk_edges_in_reset <= clk_edges_in_reset + 2'd1;
    end
    if (prst_n) begin
      pclk_edges_in_reset <= 2'd0;
    end else if (pclk_rise && pclk_edges_in_reset != 2'd2) begin
      pclk_edges_in_reset <= pclk_edges_in_reset + 2'd1;
    end
    if (pclk_rise) begin
      clk_edges_per_pclk <= 2'd0;
    end else if (clk_rise && clk_edges_per_pclk != 2'd2) begin
      clk_edges_per_pclk <= clk_edges_per_pclk + 2'd1;
    end
  end

  // Release each reset as its synchronizer does, right after the second or a
  // later edge of its own clock. clk runs at least twice per pclk period.
  always @* begin
    if (started && rst_n && !past_rst_n) begin
      assume (clk_rose && clk_edges_in_reset == 2'd2);
    end
    if (started && prst_n && !past_prst_n) begin
      assume (pclk_rose && pclk_edges_in_reset == 2'd2);
    end
    if (started && pclk_rise) begin
      assume (clk_edges_per_pclk == 2'd2);
    end
  end
`endif

endmodule
