// Requests that meet, resets and interrupts

  localparam int IRQ_RING = 1024;

  // A trial repeated this many pclk cycles later meets the same clk phase,
  // because 431 periods of pclk equal 1,000 of clk.
  localparam int PHASE_CYCLES = 431;

  // pclk edges and the writes seen at the ports
  longint pclk_edges = 0;
  longint ctrl_write_edge = -1;
  longint irq_write_edge = -1;
  bit irq_after [IRQ_RING];

  always @(posedge pclk) begin
    pclk_edges++;
    if (psel === 1'b1 && penable === 1'b1 && pwrite === 1'b1 && pready === 1'b1) begin
      if (paddr == CTRL)
        ctrl_write_edge = pclk_edges;
      if (paddr == IRQ_STATUS)
        irq_write_edge = pclk_edges;
    end
  end

  always @(negedge pclk)
    irq_after[pclk_edges % IRQ_RING] = irq === 1'b1;

  // Wait so that a transfer requested on return ends its access phase at
  // pclk edge landing.
  task automatic wait_landing(longint landing);
    @(negedge pclk);
    if (pclk_edges + 4 > landing)
      fail($sformatf("bench: pclk edge %0d too close, now %0d", landing, pclk_edges));
    while (pclk_edges + 4 < landing)
      @(negedge pclk);
    @(posedge pclk);
    #1;
  endtask

  // Write twice with no idle cycle between the transfers. The second
  // request is queued once the first has entered its setup phase.
  task automatic write_pair(logic [7:0] first_address, logic [31:0] first_data, logic [7:0] second_address,
                            logic [31:0] second_data);
    apb_write = 1'b1;
    apb_address = first_address;
    apb_data = first_data;
    apb_requests++;
    wait (psel === 1'b1);
    apb_address = second_address;
    apb_data = second_data;
    apb_requests++;
    wait (apb_served == apb_requests - 1);
    if (apb_error || apb_wait_states != 0)
      fail($sformatf("write of %h: pslverr %b, %0d wait states", first_address, apb_error, apb_wait_states));
    wait (apb_served == apb_requests);
    if (apb_error || apb_wait_states != 0)
      fail($sformatf("write of %h: pslverr %b, %0d wait states", second_address, apb_error, apb_wait_states));
  endtask

  // A BASE_DELAY write lands while UPDATE is pending. The UPDATE must carry
  // the value written before it, which the next acquisition request shows,
  // and the new value must wait for the next UPDATE.
  task automatic meet_update_write();
    logic [31:0] data;
    int carried;
    int written;

    configure();
    for (int trial = 0; trial < 3; trial++) begin
      carried = 100 + trial;
      written = 200 + trial;

      // shift the pclk phase by a third of a clk period
      repeat (trial + 1) @(posedge pclk);
      write_register(BASE_DELAY, carried);
      write_pair(CTRL, UPDATE, BASE_DELAY, written);
      read_register(STATUS, data);
      if (!data[2])
        fail("bench: the BASE_DELAY write came after the UPDATE was taken");
      else
        note($sformatf("BASE_DELAY %0d written while the UPDATE of %0d was pending", written, carried));
      wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
      expect_register(BASE_DELAY, 32'h00FFFFFF, written, "BASE_DELAY written during an UPDATE");

      // show the active BASE through the acquisition request
      active_base = carried;
      start_acquisition(0);
      if (dly_value !== 24'(carried - ACQ_LEAD))
        fail($sformatf("acquisition request %0d after an UPDATE of BASE %0d, expected %0d", dly_value, carried,
                       carried - ACQ_LEAD));
      abort_to_idle();
    end

    // the next UPDATE takes the waiting value
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    active_base = written;
    start_acquisition(0);
    if (dly_value !== 24'(written - ACQ_LEAD))
      fail($sformatf("acquisition request %0d after the next UPDATE, expected %0d", dly_value,
                     written - ACQ_LEAD));
    abort_to_idle();
    write_register(BASE_DELAY, case_base);
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    active_base = case_base;
  endtask

  // Send START, then either read STATUS twice or repeat the START write
  // with no idle cycle and read STATUS.
  task automatic start_twice(bit repeat_start, output logic [31:0] first, output logic [31:0] second);
    longint previous;

    previous = ctrl_write_edge;
    fork
      start_acquisition(0);
      begin
        // queue the same write again while the first is in its setup phase
        if (repeat_start) begin
          wait (psel === 1'b1 && penable === 1'b0 && paddr == CTRL);
          apb_requests++;
        end
        wait (ctrl_write_edge != previous);
        #1;
        if (repeat_start) begin
          previous = ctrl_write_edge;
          wait (ctrl_write_edge != previous);
          #1;
          read_register(STATUS, first);
          second = first;
        end else begin
          read_register(STATUS, first);
          read_register(STATUS, second);
        end
      end
    join
  endtask

  // Two START writes while the first is pending give one acquisition. A
  // START alone at the same clk phase shows that it is still pending where
  // the second write lands, two pclk edges later.
  task automatic meet_start_twice();
    logic [31:0] first;
    logic [31:0] second;
    longint start_edge;
    int requests_before;

    start_twice(1'b0, first, second);
    start_edge = ctrl_write_edge;
    note($sformatf("START alone at pclk edge %0d: STATUS %h after 2 edges, %h after 5", start_edge, first[2:0],
                   second[2:0]));
    if (!first[0])
      fail("bench: START was pending for less than 2 pclk cycles, so a second write cannot meet it");
    abort_to_idle();

    // start again at the same clk phase
    wait_landing(start_edge + PHASE_CYCLES * ((pclk_edges + 12 - start_edge) / PHASE_CYCLES + 1) - 3);
    requests_before = requests;
    start_twice(1'b1, first, second);
    if ((ctrl_write_edge - 2 - start_edge) % PHASE_CYCLES != 0)
      fail($sformatf("bench: START at pclk edge %0d, not at the phase of edge %0d", ctrl_write_edge - 2,
                     start_edge));
    note($sformatf("START written twice, at pclk edges %0d and %0d, STATUS %h after", ctrl_write_edge - 2,
                   ctrl_write_edge, first[2:0]));
    wait_cycles(600);
    if (requests != requests_before + 1)
      fail($sformatf("%0d requests after two START writes 2 pclk cycles apart, expected 1",
                     requests - requests_before));
    abort_to_idle();
  endtask

  // Land a W1C of IRQ_STATUS[1] in the pclk cycle in which an error sets
  // it. The first trial finds the edge of the event from irq, and each later
  // one aims at the edge that the trial before it showed. Only the edge that
  // sets the bit leaves irq low after the write's edge and high one edge
  // later; an earlier clear leaves irq high at the write's edge.
  task automatic meet_irq_event();
    longint first_edge;
    longint start_edge;
    longint rise;
    longint landing;
    int offset;
    bit landed;
    string outcome;

    offset = -1;
    landed = 1'b0;
    @(negedge pclk);
    first_edge = pclk_edges;
    for (int trial = 0; trial < 6 && !landed; trial++) begin
      rep_stall = 1'b1;
      stall_used = 1'b1;
      landing = -1;

      // Restart the APB side with presetn at the clk phase of the first
      // trial. The status copy runs free between the domains, and its phase
      // decides the pclk cycle of the event.
      while (pclk_edges < first_edge + PHASE_CYCLES * trial)
        @(negedge pclk);
      @(posedge pclk);
      #7.3;
      presetn = 1'b0;
      irq_events = 1'b0;
      #31.0;
      presetn = 1'b1;
      write_register(IRQ_ENABLE, 32'h2);
      fork
        start_acquisition(0);
        begin
          start_edge = ctrl_write_edge;
          wait (ctrl_write_edge != start_edge);
          start_edge = ctrl_write_edge;
          if (offset >= 0) begin
            wait_landing(start_edge + offset);
            write_register(IRQ_STATUS, 32'h2);
            landing = irq_write_edge;
          end
        end
      join
      wait_register(CORE_STATE, 32'hFF, ERROR | (ERROR_UNDERFLOW << 4), 20, "underflow in FILL");
      expect_no_ready = 1'b1;
      repeat (8) @(posedge pclk);
      @(negedge pclk);

      // find the first edge with irq high
      rise = -1;
      for (longint index = start_edge + 1; index <= pclk_edges && rise < 0; index++)
        if (irq_after[index % IRQ_RING])
          rise = index;

      if (landing < 0) begin
        outcome = "no write";
      end else if (irq_after[landing % IRQ_RING]) begin
        outcome = "write after the event";
      end else if (irq_after[(landing + 1) % IRQ_RING]) begin
        outcome = "write in the cycle of the event";
        landed = 1'b1;
      end else if (rise > landing + 1) begin
        outcome = "write before the event";
      end else begin
        outcome = "event lost";
        fail($sformatf("error event lost: W1C of IRQ_STATUS[1] at pclk edge %0d, CORE_STATE in ERROR, irq never high",
                       landing));
      end
      note($sformatf("error trial %0d: START at pclk edge %0d, W1C at %0d, irq high from %0d: %s", trial, start_edge,
                     landing, rise, outcome));
      if (rise >= 0 && !landed)
        offset = int'(rise - 1 - start_edge);

      // the bit must stay set after a write in its cycle
      if (landed) begin
        expect_register(IRQ_STATUS, 32'h7, 32'h2, "IRQ_STATUS after a W1C in the cycle of the error");
        @(negedge pclk);
        if (irq !== 1'b1)
          fail("irq low after a W1C in the cycle of the error");
      end
      write_register(IRQ_STATUS, 32'h7);
      rep_stall = 1'b0;
      abort_to_idle();
      if (outcome == "event lost")
        return;
    end
    if (!landed)
      fail("the W1C of IRQ_STATUS[1] never landed in the cycle of the error");
    write_register(IRQ_ENABLE, 32'h3);
  endtask

  // After presetn alone, with nothing changing in the clk domain, the clk
  // domain registers must show their values again within 12 pclk cycles.
  task automatic meet_copy_after_presetn(string when);
    logic [31:0] original [9];
    logic [31:0] data;
    logic [7:0] address;

    for (int index = 0; index < 9; index++)
      read_register(CORE_STATE + 8'(4 * index), original[index]);
    @(posedge pclk);
    #7.3;
    presetn = 1'b0;
    irq_events = 1'b0;
    #31.0;
    presetn = 1'b1;
    note($sformatf("presetn pulse %s", when));
    repeat (11) @(posedge pclk);
    for (int index = 0; index < 9; index++) begin
      address = CORE_STATE + 8'(4 * index);
      read_register(address, data);
      if (data !== original[index])
        fail($sformatf("register %h reads %h after presetn %s, %h before", address, data, when, original[index]));
    end
  endtask

  // irq from IRQ_STATUS[2], first enabled, then with the enable clear
  task automatic meet_reset_irq();
    bit watching;
    bit raised;

    write_register(IRQ_STATUS, 32'h7);
    write_register(IRQ_ENABLE, 32'h4);
    core_reset_assert("with IRQ_ENABLE[2] set");
    wait_register(STATUS, 32'h8, 32'h8, 5, "rst_n seen");
    expect_register(IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS in rst_n");
    @(negedge pclk);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS[2] and IRQ_ENABLE[2] set");
    wait_cycles(30);
    core_reset_release();
    if (irq !== 1'b0)
      fail("irq still high after the W1C of IRQ_STATUS[2]");

    // irq stays low through a core reset with the enable clear
    write_register(IRQ_ENABLE, 32'h3);
    watching = 1'b1;
    raised = 1'b0;
    fork
      while (watching) begin
        @(negedge pclk);
        if (irq !== 1'b0)
          raised = 1'b1;
      end
      begin
        core_reset_assert("with IRQ_ENABLE[2] clear");
        wait_register(STATUS, 32'h8, 32'h8, 5, "rst_n seen");
        wait_cycles(30);
        #(period_ns * 0.5);
        rst_n = 1'b1;
        reset_active_config();
        preroll_request = 1'b1;
        expect_no_ready = 1'b1;
        note("rst_n released");
        @(posedge clk);
        @(negedge clk);
        rx_wait = 0;
        rx_on = 1'b1;
        wait_register(STATUS, 32'h8, 32'h0, 5, "rst_n release");
        expect_register(IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS after rst_n");
        repeat (4) @(posedge pclk);
        watching = 1'b0;
      end
    join
    if (raised)
      fail("irq high from IRQ_STATUS[2] with IRQ_ENABLE[2] clear");

    // enable it while the bit is set, then clear it
    write_register(IRQ_ENABLE, 32'h4);
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    if (irq !== 1'b1)
      fail("irq low after IRQ_ENABLE[2] was set over IRQ_STATUS[2]");
    write_register(IRQ_STATUS, 32'h4);
    repeat (2) @(posedge pclk);
    @(negedge pclk);
    if (irq !== 1'b0)
      fail("irq still high after the W1C of IRQ_STATUS[2]");
    expect_register(IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS after the W1C of bit 2");
  endtask

  task automatic meet_cases(string test_name);
    if (test_name != "resets")
      return;
    note("requests that meet");

    // Send at the full rate, whose period divides the one that clk and pclk
    // share, so that trials at the same clk phase meet the same samples.
    rx_spacing = 8;
    meet_update_write();
    meet_start_twice();
    meet_irq_event();

    // Pulse presetn twice, one dropped sample apart, so that the clk domain
    // registers differ between the two pulses.
    meet_copy_after_presetn("in IDLE");
    close_offset = 3;
    close_requests = 1;
    wait_cycles(200);
    meet_copy_after_presetn("after a dropped sample");

    meet_reset_irq();
  endtask
