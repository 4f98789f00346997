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

  // Queue transfers back to back, each once the one before it has entered
  // its setup phase, and give the read data and pslverr of each.
  task automatic transfer_chain(int count, bit writes [], logic [7:0] addresses [], logic [31:0] values [],
                                output logic [31:0] read_values [], output bit slave_errors []);
    int first;

    read_values = new[count];
    slave_errors = new[count];
    first = apb_served;
    fork
      for (int index = 0; index < count; index++) begin
        if (index > 0)
          wait (apb.phase == 1 && apb_served == first + index - 1);
        apb_write = writes[index];
        apb_address = addresses[index];
        apb_data = values[index];
        apb_requests++;
      end
      for (int index = 0; index < count; index++) begin
        wait (apb_served == first + index + 1);
        read_values[index] = apb_read_data;
        slave_errors[index] = apb_error;
      end
    join
  endtask

  // Write UPDATE, then BASE_DELAY and UPDATE again while the first is
  // pending, and read STATUS, all back to back. The pending UPDATE carries
  // the BASE of its own write, the second is dropped and never repeated, so
  // the next acquisition request still carries that BASE. A first trial
  // with reads in place of the writes shows UPDATE pending where the second
  // UPDATE lands, at the same clk phase 431 pclk cycles earlier.
  task automatic meet_update_pending();
    logic [31:0] data [];
    bit errors [];
    longint first_edge;
    int carried;
    int written;

    carried = 120;
    written = 220;
    write_register(BASE_DELAY, carried);
    @(negedge pclk);
    first_edge = pclk_edges + 6;
    wait_landing(first_edge);
    transfer_chain(4, '{1'b1, 1'b0, 1'b0, 1'b0}, '{CTRL, STATUS, STATUS, STATUS}, '{UPDATE, 32'h0, 32'h0, 32'h0},
                   data, errors);
    note($sformatf("UPDATE alone at pclk edge %0d: STATUS %h, %h and %h 2, 4 and 6 edges later", first_edge,
                   data[1][2:0], data[2][2:0], data[3][2:0]));
    if (!data[3][2])
      fail("bench: UPDATE was pending for less than 6 pclk cycles, so a second UPDATE cannot meet it");
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");

    // the same at the same clk phase, with BASE_DELAY and UPDATE written behind it
    wait_landing(first_edge + PHASE_CYCLES * ((pclk_edges + 12 - first_edge) / PHASE_CYCLES + 1));
    transfer_chain(4, '{1'b1, 1'b1, 1'b1, 1'b0}, '{CTRL, BASE_DELAY, CTRL, STATUS},
                   '{UPDATE, written, UPDATE, 32'h0}, data, errors);
    if (errors[0] || errors[1] || errors[2] || errors[3])
      fail($sformatf("UPDATE, BASE_DELAY and UPDATE back to back: pslverr %b %b %b %b", errors[0], errors[1],
                     errors[2], errors[3]));
    if ((ctrl_write_edge - 4 - first_edge) % PHASE_CYCLES != 0)
      fail($sformatf("bench: the UPDATE writes landed at pclk edge %0d, not at the phase of edge %0d",
                     ctrl_write_edge - 4, first_edge));
    note($sformatf("UPDATE of BASE %0d, then BASE %0d and UPDATE while it was pending, STATUS %h after", carried,
                   written, data[3][2:0]));
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    expect_register(BASE_DELAY, 32'h00FFFFFF, written, "BASE_DELAY written between two UPDATE writes");
    wait_cycles(400);
    active_base = carried;
    start_acquisition(0);
    if (dly_value !== 24'(carried - ACQ_LEAD))
      fail($sformatf("acquisition request %0d after an UPDATE of BASE %0d and a second UPDATE while it was pending, %s %0d",
                     dly_value, carried, "expected", carried - ACQ_LEAD));
    abort_to_idle();
    write_register(BASE_DELAY, case_base);
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    active_base = case_base;
  endtask

  // In FILL, write ABORT, ABORT again while it is pending and START, back
  // to back. ABORT is taken first and then START, and the dropped ABORT is
  // never repeated, so exactly one acquisition request follows and the new
  // acquisition still runs 2,600 cycles later.
  task automatic meet_abort_pending();
    logic [31:0] data [];
    bit errors [];
    int requests_before;

    start_acquisition(0);
    wait_cycles(200);
    acquisition++;
    acq_first = ACQ_START;
    acq_pending = 1'b1;
    expect_no_ready = 1'b0;
    requests_before = requests;
    transfer_chain(4, '{1'b1, 1'b1, 1'b1, 1'b0}, '{CTRL, CTRL, CTRL, STATUS}, '{ABORT, ABORT, START, 32'h0}, data,
                   errors);
    note($sformatf("ABORT, ABORT and START written back to back in FILL, STATUS %h after", data[3][2:0]));
    if (errors[0] || errors[1] || errors[2] || errors[3])
      fail($sformatf("ABORT, ABORT and START back to back: pslverr %b %b %b %b", errors[0], errors[1], errors[2],
                     errors[3]));
    if (!data[3][1] && !data[3][0])
      fail("bench: neither ABORT nor START was pending after the second ABORT landed");
    wait_cycles(600);
    if (requests != requests_before + 1 || acq_pending)
      fail($sformatf("%0d acquisition requests after ABORT, ABORT and START, expected 1", requests - requests_before));
    wait_cycles(2000);
    read_register(CORE_STATE, data[0]);
    if (data[0][3:0] == 4'(IDLE) || data[0][7:4] != 4'd0)
      fail($sformatf("CORE_STATE reads state %0d error %0d after ABORT, ABORT and START, expected an acquisition",
                     data[0][3:0], data[0][7:4]));
    abort_to_idle();
  endtask

  // Name the pclk edge of a W1C against the event that sets its bit, from
  // irq after each edge. Only a write in the event's cycle leaves irq low
  // after its own edge and high one edge later.
  function automatic string w1c_outcome(longint landing, longint rise);
    if (landing < 0)
      return "no write";
    if (irq_after[landing % IRQ_RING])
      return "write after the event";
    if (irq_after[(landing + 1) % IRQ_RING])
      return "write in the cycle of the event";
    if (rise > landing + 1)
      return "write before the event";
    return "event lost";
  endfunction

  // Land a W1C of IRQ_STATUS[2] in the pclk cycle in which a core reset
  // sets it. rst_n falls at a fixed time after a pclk edge, so the first
  // trial gives the edge of the event and the next one aims at it.
  task automatic meet_reset_w1c();
    longint assert_edge;
    longint landing;
    longint rise;
    int offset;
    bit landed;
    string outcome;

    offset = -1;
    landed = 1'b0;
    write_register(IRQ_ENABLE, 32'h4);
    for (int trial = 0; trial < 4 && !landed; trial++) begin
      write_register(IRQ_STATUS, 32'h7);
      @(negedge pclk);
      assert_edge = pclk_edges + 8;
      landing = offset >= 0 ? assert_edge + offset : -1;
      fork
        if (landing >= 0) begin
          wait_landing(landing);
          write_register(IRQ_STATUS, 32'h4);
        end
        begin
          wait (pclk_edges == assert_edge);
          #7.3;
          rst_n = 1'b0;
          rx_on = 1'b0;
          handover_active = 1'b0;
          free_window = 1'b0;
          acq_pending = 1'b0;
        end
      join
      repeat (8) @(posedge pclk);
      @(negedge pclk);

      // find the first edge with irq high
      rise = -1;
      for (longint index = assert_edge + 1; index <= pclk_edges && rise < 0; index++)
        if (irq_after[index % IRQ_RING])
          rise = index;
      outcome = w1c_outcome(landing, rise);
      note($sformatf("core reset trial %0d: rst_n after pclk edge %0d, W1C at %0d, irq high from %0d: %s", trial,
                     assert_edge, landing, rise, outcome));
      if (outcome == "event lost")
        fail($sformatf("core reset seen lost: W1C of IRQ_STATUS[2] at pclk edge %0d, irq never high", landing));
      landed = outcome == "write in the cycle of the event";
      if (landed) begin
        expect_register(IRQ_STATUS, 32'h7, 32'h4, "IRQ_STATUS after a W1C in the cycle of the core reset");
        @(negedge pclk);
        if (irq !== 1'b1)
          fail("irq low after a W1C in the cycle of the core reset");
      end else if (rise >= 0) begin
        offset = int'(rise - 1 - assert_edge);
      end

      // release rst_n and clear the bit
      wait_cycles(30);
      #(period_ns * 0.5);
      rst_n = 1'b1;
      reset_active_config();
      preroll_request = 1'b1;
      expect_no_ready = 1'b1;
      @(posedge clk);
      @(negedge clk);
      rx_wait = 0;
      rx_on = 1'b1;
      wait_register(STATUS, 32'h8, 32'h0, 5, "rst_n release");
      write_register(IRQ_STATUS, 32'h7);
      if (outcome == "event lost")
        break;
    end
    if (!landed)
      fail("the W1C of IRQ_STATUS[2] never landed in the cycle of the core reset");
    write_register(IRQ_ENABLE, 32'h3);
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

      // CTRL ends with pslverr until the copy lands, as late as pclk edge 12.
      wait_register(STATUS, 32'h8, 32'h0, 5, "presetn of the error trial");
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
    meet_update_pending();
    meet_abort_pending();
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
    meet_reset_w1c();
  endtask
