// Reset from unknown state

`timescale 1ns/10ps

module reset_x_tb;

  localparam time CLK_PERIOD = 8.62ns;
  localparam time PCLK_PERIOD = 20ns;
  localparam int CHECK_CLK_CYCLES = 400;
  localparam int CHECK_PCLK_CYCLES = 200;

  // Inputs start unknown and are given values before the first clock edge
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic rx_valid;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic rep_valid;
  logic [9:0] rep_i;
  logic [9:0] rep_q;
  logic psel;
  logic penable;
  logic pwrite;
  logic [7:0] paddr;
  logic [31:0] pwdata;

  wire rep_ready;
  wire dly_valid;
  wire [23:0] dly_value;
  wire can_valid;
  wire [11:0] can_i;
  wire [11:0] can_q;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;
  wire irq;
  wire [3:0] scan_out;

  pcec dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out),
    .rx_valid(rx_valid),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rep_valid(rep_valid),
    .rep_i(rep_i),
    .rep_q(rep_q),
    .rep_ready(rep_ready),
    .dly_valid(dly_valid),
    .dly_value(dly_value),
    .can_valid(can_valid),
    .can_i(can_i),
    .can_q(can_q),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq)
  );

  // The first pclk edge is offset, so that the clocks never line up
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #3.3ns;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  int errors;
  int clk_checks;
  int pclk_checks;
  bit core_reset_held;
  bit apb_reset_held;
  bit traffic;

  // Report one bad output
  task automatic report(string what);
    errors++;
    if (errors <= 20) begin
      $display("%t: %s", $realtime, what);
    end
  endtask

  // Check the clk-side outputs
  task automatic check_core(string when);
    clk_checks++;
    if ($isunknown({rep_ready, dly_valid, can_valid})) begin
      report($sformatf("%s: rep_ready %b, dly_valid %b, can_valid %b", when, rep_ready, dly_valid, can_valid));
    end
    if ($isunknown({dly_value, can_i, can_q})) begin
      report($sformatf("%s: dly_value %h, can_i %h, can_q %h", when, dly_value, can_i, can_q));
    end
    if (core_reset_held && {rep_ready, dly_valid, can_valid} !== 3'b000) begin
      report($sformatf("%s: rep_ready %b, dly_valid %b, can_valid %b in reset", when, rep_ready, dly_valid,
                       can_valid));
    end
  endtask

  // Check the pclk-side outputs
  task automatic check_apb(string when);
    pclk_checks++;
    if ($isunknown({pready, pslverr, irq, prdata})) begin
      report($sformatf("%s: pready %b, pslverr %b, irq %b, prdata %h", when, pready, pslverr, irq, prdata));
    end
    if (apb_reset_held && {pready, pslverr, irq} !== 3'b000) begin
      report($sformatf("%s: pready %b, pslverr %b, irq %b in reset", when, pready, pslverr, irq));
    end
  endtask

  // Check every cycle once each reset has been asserted
  bit core_checking;
  bit apb_checking;

  int samples_out;
  int id_reads;

  always @(negedge clk) begin
    if (core_checking) begin
      check_core("clk cycle");
      samples_out += (can_valid === 1'b1);
    end
  end

  always @(negedge pclk) begin
    if (apb_checking) begin
      check_apb("pclk cycle");
      if (psel && penable && !pwrite && paddr == 8'h00 && pready === 1'b1) begin
        id_reads++;
        if (prdata !== 32'h5043_4543) begin
          report($sformatf("ID read returns %h", prdata));
        end
      end
    end
  end

  // Send a received sample every 8 cycles
  int sample_gap;

  always @(posedge clk) begin
    if (traffic && rst_n === 1'b1) begin
      sample_gap <= (sample_gap == 7) ? 0 : sample_gap + 1;
      rx_valid <= (sample_gap == 0);
      rx_i <= $urandom;
      rx_q <= $urandom;
    end else begin
      sample_gap <= 0;
      rx_valid <= 1'b0;
    end
  end

  // Read ID and STATUS in turn, with a write of IRQ_ENABLE first
  int apb_gap;
  int apb_count;

  always @(posedge pclk) begin
    if (!traffic || presetn !== 1'b1) begin
      apb_gap <= 0;
      psel <= 1'b0;
      penable <= 1'b0;
    end else if (psel && !penable) begin
      penable <= 1'b1;
    end else if (psel) begin
      psel <= 1'b0;
      penable <= 1'b0;
      apb_count <= apb_count + 1;
    end else if (apb_gap == 5) begin
      apb_gap <= 0;
      psel <= 1'b1;
      pwrite <= (apb_count == 0);
      paddr <= (apb_count == 0) ? 8'h0C : (apb_count[0] ? 8'h08 : 8'h00);
      pwdata <= 32'h0000_0007;
    end else begin
      apb_gap <= apb_gap + 1;
    end
  end

  // Assert a reset and check its outputs before the next clock edge
  task automatic assert_core_reset();
    @(negedge clk);
    #1ns;
    rst_n = 1'b0;
    #0.5ns;
    core_reset_held = 1'b1;
    check_core("rst_n asserted");
  endtask

  task automatic assert_apb_reset();
    @(negedge pclk);
    #1ns;
    presetn = 1'b0;
    #0.5ns;
    apb_reset_held = 1'b1;
    check_apb("presetn asserted");
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rx_valid = 1'b0;
    rx_i = '0;
    rx_q = '0;
    rep_valid = 1'b0;
    rep_i = '0;
    rep_q = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;

    // Assert both resets on the unknown state, before any clock edge
    $display("Reset check: both resets asserted from an unknown state");
    #1ns;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.5ns;
    core_reset_held = 1'b1;
    apb_reset_held = 1'b1;
    check_core("power-up reset");
    check_apb("power-up reset");
    core_checking = 1'b1;
    apb_checking = 1'b1;

    // Release both after 6 pclk cycles, away from either clock edge
    repeat (6) @(posedge pclk);
    #2.1ns;
    rst_n = 1'b1;
    presetn = 1'b1;
    core_reset_held = 1'b0;
    apb_reset_held = 1'b0;
    $display("Reset check: both resets released at %t", $realtime);
    traffic = 1'b1;
    repeat (CHECK_CLK_CYCLES) @(posedge clk);
    $display("Reset check: %0d clk and %0d pclk cycles checked, %0d errors", clk_checks, pclk_checks, errors);

    // Reset the core alone in mid-traffic
    $display("Reset check: rst_n alone");
    assert_core_reset();
    repeat (8) @(posedge clk);
    #1.7ns;
    rst_n = 1'b1;
    core_reset_held = 1'b0;
    repeat (CHECK_CLK_CYCLES) @(posedge clk);
    $display("Reset check: %0d clk and %0d pclk cycles checked, %0d errors", clk_checks, pclk_checks, errors);

    // Reset the APB side alone in mid-traffic
    $display("Reset check: presetn alone");
    assert_apb_reset();
    repeat (4) @(posedge pclk);
    #4.4ns;
    presetn = 1'b1;
    apb_reset_held = 1'b0;
    repeat (CHECK_PCLK_CYCLES) @(posedge pclk);
    $display("Reset check: %0d clk and %0d pclk cycles checked, %0d errors", clk_checks, pclk_checks, errors);

    // Traffic must have reached both outputs
    $display("Reset check: %0d cancelled samples, %0d APB transfers, %0d ID reads", samples_out, apb_count, id_reads);
    if (samples_out == 0 || id_reads == 0) begin
      report("no cancelled sample or no ID read came out");
    end
    if (errors != 0 || clk_checks < 2 * CHECK_CLK_CYCLES || pclk_checks < CHECK_PCLK_CYCLES) begin
      $display("Reset check: FAIL");
      $fatal(1, "Reset check: %0d errors", errors);
    end
    $display("Reset check: PASS");
    $finish;
  end

endmodule
