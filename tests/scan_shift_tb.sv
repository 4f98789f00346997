// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam time PERIOD = 40ns;

  logic test_clock = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  wire can_valid;
  wire dly_valid;
  wire irq;
  wire pready;
  wire pslverr;
  wire rep_ready;
  wire [11:0] can_i;
  wire [11:0] can_q;
  wire [23:0] dly_value;
  wire [31:0] prdata;

  pcec dut (
    .clk(test_clock),
    .rst_n(1'b1),
    .pclk(test_clock),
    .presetn(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_valid(1'b0),
    .rx_i(12'd0),
    .rx_q(12'd0),
    .rep_valid(1'b0),
    .rep_i(10'd0),
    .rep_q(10'd0),
    .rep_ready(rep_ready),
    .dly_valid(dly_valid),
    .dly_value(dly_value),
    .can_valid(can_valid),
    .can_i(can_i),
    .can_q(can_q),
    .psel(1'b0),
    .penable(1'b0),
    .pwrite(1'b0),
    .paddr(8'd0),
    .pwdata(32'd0),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq)
  );

  always #(PERIOD / 2) test_clock = ~test_clock;

  int length [CHAINS];
  bit invert [CHAINS];
  logic [15:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  int unknown_cycles [CHAINS];
  int longest;
  int cycles;

  // Step a 16-bit maximal-length LFSR (x^16 + x^14 + x^13 + x^11 + 1)
  function automatic logic [15:0] next_lfsr(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Read the chain lengths traced from the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given_length;
      int given_invert;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), given_length) ||
          !$value$plusargs($sformatf("chain%0d_invert=%%d", chain), given_invert)) begin
        $fatal(1, "Scan shift: no length or polarity given for chain %0d", chain);
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] < 1) begin
        $fatal(1, "Scan shift: chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      $display("Chain %0d: length %0d, %s", chain, length[chain], invert[chain] ? "inverted" : "not inverted");
    end

    // Give each chain its own seed, so that a crossed chain shows
    lfsr[0] = 16'hACE1;
    lfsr[1] = 16'h1D2B;
    lfsr[2] = 16'h5A0F;
    lfsr[3] = 16'hE38C;

    // Flush every chain once and then compare twice the longest chain
    cycles = 3 * longest + 16;
    $display("Scan shift: %0d cycles of %t", cycles, PERIOD);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clock);

      // Compare each output with its input delayed by the chain length
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown_cycles[chain]++;
          end
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5) begin
              $display("Mismatch on scan_out[%0d] in cycle %0d: %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
      end

      // Drive the next bit of each pattern
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = lfsr[chain][15];
        sent[chain].push_back(lfsr[chain][15]);
        lfsr[chain] = next_lfsr(lfsr[chain]);
      end

      if (cycle % 1000 == 999) begin
        $display("Scan shift: %0d of %0d cycles", cycle + 1, cycles);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %0d: %0d bits compared, %0d wrong, %0d unknown", chain, compared[chain], errors[chain],
               unknown_cycles[chain]);
    end
    if (errors.sum() != 0 || compared.sum() == 0) begin
      $display("Scan shift: FAIL");
      $fatal(1, "Scan shift: %0d wrong bits", errors.sum());
    end
    $display("Scan shift: PASS");
    $finish;
  end

endmodule
