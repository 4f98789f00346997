// Scan capture testbench

`timescale 1ns/10ps

module scan_capture_tb;

  localparam int CHAINS = 4;
  localparam time PERIOD = 40ns;

  logic test_clock = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_en = 1'b1;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  logic rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic rep_valid = 1'b0;
  logic [9:0] rep_i = '0;
  logic [9:0] rep_q = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [7:0] paddr = '0;
  logic [31:0] pwdata = '0;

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
    .rst_n(rst_n),
    .pclk(test_clock),
    .presetn(presetn),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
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

  int flop_chain [];
  int flop_position [];
  bit flop_in [];
  bit flop_out [];
  string flop_name [];
  logic [31:0] memory_data [];

  `include "scan_capture_flops.svh"

  typedef struct {
    bit state [];
    bit rx_valid;
    bit [11:0] rx_i;
    bit [11:0] rx_q;
    bit rep_valid;
    bit [9:0] rep_i;
    bit [9:0] rep_q;
    bit psel;
    bit penable;
    bit pwrite;
    bit [7:0] paddr;
    bit [31:0] pwdata;
    bit [31:0] memory [];
    bit rst_n;
    bit presetn;
    logic next [];
  } pattern_t;

  pattern_t patterns [];
  int members [CHAINS][];
  int length [CHAINS];
  int longest;
  int patterns_count;
  int seed;
  int load_errors;
  int changed;

  // Run one tester cycle: low phase, rising edge, high phase
  task automatic cycle();
    #(PERIOD / 2) test_clock = 1'b1;
    #(PERIOD / 2) test_clock = 1'b0;
  endtask

  // Make a pattern: a state, the inputs and the read data of the macros
  task automatic make_pattern(int index);
    patterns[index].state = new[FLOPS];
    patterns[index].next = new[FLOPS];
    patterns[index].memory = new[MEMORY_OUTPUTS];
    foreach (patterns[index].state[flop]) begin
      patterns[index].state[flop] = $urandom_range(1);
    end
    foreach (patterns[index].memory[output_index]) begin
      patterns[index].memory[output_index] = $urandom;
    end
    patterns[index].rx_valid = $urandom_range(1);
    patterns[index].rx_i = $urandom;
    patterns[index].rx_q = $urandom;
    patterns[index].rep_valid = $urandom_range(1);
    patterns[index].rep_i = $urandom;
    patterns[index].rep_q = $urandom;
    patterns[index].psel = $urandom_range(1);
    patterns[index].penable = $urandom_range(1);
    patterns[index].pwrite = $urandom_range(1);
    patterns[index].paddr = $urandom;
    patterns[index].pwdata = $urandom;

    // Assert one reset in two patterns of every sixteen
    patterns[index].rst_n = index % 16 != 3;
    patterns[index].presetn = index % 16 != 11;
  endtask

  // Apply one capture cycle with a pattern's inputs
  task automatic capture(int index);
    scan_en = 1'b0;
    rx_valid = patterns[index].rx_valid;
    rx_i = patterns[index].rx_i;
    rx_q = patterns[index].rx_q;
    rep_valid = patterns[index].rep_valid;
    rep_i = patterns[index].rep_i;
    rep_q = patterns[index].rep_q;
    psel = patterns[index].psel;
    penable = patterns[index].penable;
    pwrite = patterns[index].pwrite;
    paddr = patterns[index].paddr;
    pwdata = patterns[index].pwdata;
    foreach (memory_data[output_index]) begin
      memory_data[output_index] = patterns[index].memory[output_index];
    end
    rst_n = patterns[index].rst_n;
    presetn = patterns[index].presetn;
    cycle();
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;
  endtask

  // Return the bit that scan_in of a chain takes in one shift cycle to load a state
  function automatic bit load_bit(int chain, int shift, int index);
    int position;
    int flop;
    position = longest - shift;
    if (position > length[chain]) begin
      return 1'b0;
    end
    flop = members[chain][position - 1];
    return patterns[index].state[flop] ^ flop_in[flop];
  endfunction

  // Write the state after each capture, one line a pattern
  task automatic write_states(string name);
    string path;
    int handle;
    if (!$value$plusargs("out=%s", path)) begin
      $fatal(1, "Scan capture: no +out file given");
    end
    handle = $fopen(path, "w");
    foreach (patterns[index]) begin
      foreach (patterns[index].next[flop]) begin
        $fwrite(handle, "%b", patterns[index].next[flop]);
      end
      $fwrite(handle, "\n");
    end
    $fclose(handle);
    $display("Scan capture: %s states written to %s", name, path);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    if (!$value$plusargs("patterns=%d", patterns_count)) begin
      patterns_count = 64;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Read the chains of the scan description
    flop_chain = new[FLOPS];
    flop_position = new[FLOPS];
    flop_in = new[FLOPS];
    flop_out = new[FLOPS];
    flop_name = new[FLOPS];
    memory_data = new[MEMORY_OUTPUTS];
    describe_flops();
    for (int chain = 0; chain < CHAINS; chain++) begin
      members[chain] = new[FLOPS];
      for (int position = 0; position < FLOPS; position++) begin
        members[chain][position] = -1;
      end
    end
    foreach (flop_chain[flop]) begin
      members[flop_chain[flop]][flop_position[flop] - 1] = flop;
      if (flop_position[flop] > length[flop_chain[flop]]) begin
        length[flop_chain[flop]] = flop_position[flop];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (members[chain][position] < 0) begin
          $fatal(1, "Scan capture: chain %0d has no flop at position %0d", chain, position + 1);
        end
      end
      longest = length[chain] > longest ? length[chain] : longest;
      $display("Chain %0d: %0d flops", chain, length[chain]);
    end

    patterns = new[patterns_count];
    for (int index = 0; index < patterns_count; index++) begin
      make_pattern(index);
    end
    $display("Scan capture: %0d patterns, seed %0d, %0d flops, %0d macro outputs driven", patterns_count, seed,
             FLOPS, MEMORY_OUTPUTS);

    // Take the read data of every macro from the patterns
    force_memories();

`ifdef DIRECT_LOAD
    // Load each state directly through the scan data input of every flop, and capture
    set_load(patterns[0].state);
    force_state();
    for (int index = 0; index < patterns_count; index++) begin
      set_load(patterns[index].state);
      cycle();
      #1;
      foreach (flop_q[flop]) begin
        if (flop_q[flop] !== patterns[index].state[flop]) begin
          load_errors++;
          if (load_errors <= 5) begin
            $display("Direct load of pattern %0d: %s is %b, expected %b", index, flop_name[flop], flop_q[flop],
                     patterns[index].state[flop]);
          end
        end
      end
      capture(index);
      #1;
      foreach (flop_q[flop]) begin
        patterns[index].next[flop] = flop_q[flop];
        changed += flop_q[flop] !== patterns[index].state[flop];
      end
    end
    $display("Scan capture: %0d patterns loaded directly, %0d bits changed in capture", patterns_count, changed);
    $display("Scan capture: %0d load errors", load_errors);
    write_states("next");
`else
    // Shift each state in, capture, and shift the result out while the next state goes in
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = load_bit(chain, shift, 0);
      end
      cycle();
    end
    for (int index = 0; index < patterns_count; index++) begin
      #1;
      foreach (flop_q[flop]) begin
        if (flop_q[flop] !== patterns[index].state[flop]) begin
          load_errors++;
          if (load_errors <= 5) begin
            $display("Shift load of pattern %0d: %s is %b, expected %b", index, flop_name[flop], flop_q[flop],
                     patterns[index].state[flop]);
          end
        end
      end
      capture(index);
      for (int shift = 0; shift < longest; shift++) begin
        #1;
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position;
          position = length[chain] - shift;
          if (position >= 1) begin
            int flop;
            flop = members[chain][position - 1];
            patterns[index].next[flop] = scan_out[chain] ^ flop_out[flop];
          end
          scan_in[chain] = index + 1 < patterns_count ? load_bit(chain, shift, index + 1) : 1'b0;
        end
        cycle();
      end
      if (index % 16 == 15) begin
        $display("Scan capture: %0d of %0d patterns shifted out", index + 1, patterns_count);
      end
    end
    $display("Scan capture: %0d patterns shifted", patterns_count);
    $display("Scan capture: %0d load errors", load_errors);
    write_states("unloaded");
`endif
    $display("Scan capture: done");
    $finish;
  end

endmodule
