// Resets after presetn and in test mode

  localparam int KIND_PCLK = 0;
  localparam int KIND_STATUS = 1;
  localparam int KIND_CORE = 2;
  localparam int COPY_LATEST_EDGE = 12;
  localparam int CHAIN_LAST_EDGE = 18;
  localparam logic [31:0] STATUS_UNAVAILABLE = 32'h8;
  localparam logic [31:0] HELD_BASE = 32'h0000ABCD;

  // Registers 0x40 to 0x60 that hold still in tracking without a walk
  localparam int STABLE_CORE [6] = '{0, 1, 2, 3, 7, 8};

  // pclk edges and the edge at which the last setup phase was sampled
  longint apb_edge_count = 0;
  longint apb_setup_edge = -1;
  longint apb_release_edge = 0;

  // completed transfers, for bursts
  bit burst_on = 1'b0;
  longint burst_edge [$];
  logic [31:0] burst_data [$];
  bit burst_error [$];

  always @(posedge pclk) begin
    apb_edge_count++;
    if (psel === 1'b1 && penable === 1'b0)
      apb_setup_edge = apb_edge_count;
    if (burst_on && psel === 1'b1 && penable === 1'b1 && pready === 1'b1) begin
      burst_edge.push_back(apb_edge_count - 1);
      burst_data.push_back(prdata);
      burst_error.push_back(pslverr === 1'b1);
    end
  end

  // A rst_n pulse may hold no clk edge, which the monitor never sees.
  always @(negedge rst_n)
    dly_value_known = 1'b0;

  // clk-domain registers before a reset, and what one presetn pulse showed
  logic [31:0] core_before [9];
  int copy_landed_edge;
  int copy_pending_edge;
  logic [31:0] shifts_written;
  logic [31:0] base_written;

  // Wait until just after a pclk edge, counted from the start of the run.
  task automatic wait_apb_edge(longint target);
    while (apb_edge_count < target) begin
      @(posedge pclk);
      #1;
    end
  endtask

  // One transfer whose setup phase is sampled at edge n after the release
  // of presetn.
  task automatic access_at(int n, bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                           output bit error, output int wait_states);
    wait_apb_edge(apb_release_edge + n - 2);
    transfer(write, address, data, read_data, error, wait_states);
    if (apb_setup_edge - apb_release_edge != n)
      fail($sformatf("bench: setup phase at pclk edge %0d after presetn, aimed at %0d",
                     apb_setup_edge - apb_release_edge, n));
  endtask

  // Read one address count times with no idle cycle, and return the data,
  // pslverr and setup edge of each read.
  task automatic read_burst(logic [7:0] address, int count, output logic [31:0] data [$], output bit error [$],
                            output longint setup_edges [$]);
    burst_edge.delete();
    burst_data.delete();
    burst_error.delete();
    apb_write = 1'b0;
    apb_address = address;
    apb_data = 32'h0;
    burst_on = 1'b1;
    apb_requests += count;
    wait (apb_served == apb_requests);
    #1;
    burst_on = 1'b0;
    data = burst_data;
    error = burst_error;
    setup_edges = burst_edge;
    if (burst_edge.size() != count)
      fail($sformatf("bench: %0d of %0d reads of %h answered", burst_edge.size(), count, address));
  endtask

  function automatic void copy_seen(int n, bit landed);
    if (!landed)
      copy_pending_edge = n;
    else if (copy_landed_edge < 0)
      copy_landed_edge = n;
  endfunction

  // Access one register of the kind given at edge n and judge the outcome
  // against the table of presetn alone. An access before edge answered is
  // held, completes at the edge after it and is answered as one at that edge.
  task automatic chain_access(int n, int kind, int answered);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] address;
    bit write;
    bit error;
    int wait_states;
    int index;

    write = 1'b0;
    value = 32'h0;
    expected = 32'h0;
    index = STABLE_CORE[n % 6];
    if (kind == KIND_STATUS) begin
      address = STATUS;
    end else if (kind == KIND_CORE) begin
      address = CORE_STATE + 8'(4 * index);
    end else if (n < answered) begin
      write = 1'b1;
      address = BASE_DELAY;
      value = HELD_BASE;
      base_written = value;
    end else begin
      case (n % 4)
        0: begin
          address = ID;
          expected = ID_VALUE;
        end
        1: begin
          address = ACQ_CFG;
          expected = ACQ_CFG_RESET;
        end
        2: begin
          write = 1'b1;
          address = SHIFTS;
          value = 32'h00050300 | 32'(n % 16);
          shifts_written = value;
        end
        default: address = IRQ_STATUS;
      endcase
    end

    access_at(n, write, address, value, data, error, wait_states);

    // held until the APB side leaves reset
    if (n < answered && wait_states != answered - n) begin
      fail($sformatf("access to %h at pclk edge %0d after presetn: %0d wait states, expected %0d", address, n,
                     wait_states, answered - n));
      return;
    end
    if (n >= answered && wait_states != 0) begin
      fail($sformatf("access to %h at pclk edge %0d after presetn: %0d wait states", address, n, wait_states));
      return;
    end

    // judge the answer
    if (kind == KIND_CORE) begin
      if (error) begin
        if (data !== 32'h0)
          fail($sformatf("read of %h at pclk edge %0d after presetn ended with pslverr and data %h", address, n,
                         data));
        copy_seen(n, 1'b0);
      end else if (data !== core_before[index]) begin
        fail($sformatf("register %h at pclk edge %0d after presetn reads %h without pslverr, expected %h", address,
                       n, data, core_before[index]));
      end else begin
        copy_seen(n, 1'b1);
      end
    end else if (error) begin
      fail($sformatf("access to %h at pclk edge %0d after presetn: pslverr", address, n));
    end else if (kind == KIND_STATUS) begin
      if (data === STATUS_UNAVAILABLE)
        copy_seen(n, 1'b0);
      else if (data === 32'h0)
        copy_seen(n, 1'b1);
      else
        fail($sformatf("STATUS at pclk edge %0d after presetn reads %h, expected 8 or 0", n, data));
    end else if (!write && data !== expected) begin
      fail($sformatf("register %h at pclk edge %0d after presetn reads %h, expected %h", address, n, data,
                     expected));
    end
  endtask

  // Pulse presetn and access the registers from edge first on, once every
  // third pclk edge, with the kinds in turn from shift. Edge n is the n-th
  // rising edge of pclk after presetn rises, which it does release_ns after
  // the second edge from now.
  task automatic presetn_chain(int first, int shift, realtime release_ns, string when);
    int answered;

    answered = test_mode ? 1 : 3;
    copy_landed_edge = -1;
    copy_pending_edge = -1;
    shifts_written = 32'h0;
    base_written = 32'd68;
    presetn = 1'b0;
    irq_events = 1'b0;
    apb_release_edge = apb_edge_count + 2;
    apb.max_waits = 4;
    fork
      begin
        wait_apb_edge(apb_release_edge);
        #(release_ns - 1.0);
        presetn = 1'b1;
      end
      begin
        // a held access completes at edge 4, so the next one starts at edge 7 or 8
        for (int n = first; n <= CHAIN_LAST_EDGE; n += n < answered ? 6 : 3)
          chain_access(n, ((n - first) / 3 + shift) % 3, answered);
      end
    join
    apb.max_waits = 16;
    note($sformatf("presetn %s, accesses from pclk edge %0d: unavailable up to edge %0d, copy from edge %0d", when,
                   first, copy_pending_edge, copy_landed_edge));

    // judge the copy over the pulse
    if (copy_landed_edge < 0)
      fail($sformatf("no copy of the clk-domain registers by pclk edge %0d after presetn %s", CHAIN_LAST_EDGE,
                     when));
    else if (copy_landed_edge <= answered)
      fail($sformatf("clk-domain registers available at pclk edge %0d after presetn %s, the first that answers",
                     copy_landed_edge, when));
    if (copy_pending_edge >= COPY_LATEST_EDGE)
      fail($sformatf("clk-domain registers unavailable at pclk edge %0d after presetn %s", copy_pending_edge, when));
    if (copy_landed_edge >= 0 && copy_pending_edge > copy_landed_edge)
      fail($sformatf("clk-domain registers available at pclk edge %0d after presetn %s, unavailable again at %0d",
                     copy_landed_edge, when, copy_pending_edge));

    // check the writes
    expect_register(BASE_DELAY, 32'hFFFFFFFF, base_written, "BASE_DELAY after a write held from before pclk edge 3");
    if (shifts_written != 32'h0)
      expect_register(SHIFTS, 32'hFFFFFFFF, shifts_written, "SHIFTS written after presetn");
    expect_register(IRQ_ENABLE, 32'h7, 32'h0, "IRQ_ENABLE after presetn");
  endtask

  // presetn pulses in tracking, in function and in test mode
  task automatic tracking_resets();
    int checked;
    logic [31:0] data;

    for (int index = 0; index < 9; index++)
      read_register(CORE_STATE + 8'(4 * index), core_before[index]);
    if (core_before[0][3:0] != 4'(TRACK))
      fail($sformatf("bench: presetn pulses from CORE_STATE %h, not in tracking", core_before[0]));
    checked = model_checked;

    // each kind of access at every pclk edge from 1 to 18
    for (int first = 1; first <= 5; first++)
      for (int shift = 0; shift < 3; shift++) begin
        @(posedge pclk);
        #(0.5 + 2.0 * shift);
        presetn_chain(first, shift, shift == 1 ? 13.1 : 4.7, "in tracking");
      end

    // An UPDATE under way loads nothing in test mode either, and the first
    // access completes from the first pclk edge.
    test_mode = 1'b1;
    note("test mode on");
    write_register(CANCEL_CFG, {case_cancel[31:13], 5'd2, case_cancel[7:0]});
    write_register(CTRL, UPDATE);
    #5;
    presetn_chain(1, 0, 13.1, "in test mode 5 ns after UPDATE");
    for (int first = 2; first <= 3; first++) begin
      @(posedge pclk);
      #3.3;
      presetn_chain(first, first - 1, 16.9, "in test mode");
    end
    test_mode = 1'b0;
    note("test mode off");

    // the clk domain kept cancelling
    wait_cycles(200);
    expect_register(CORE_STATE, 32'hFF, TRACK, "CORE_STATE after the presetn pulses");
    read_register(STATUS, data);
    if (data !== 32'h0)
      fail($sformatf("STATUS after the presetn pulses reads %h", data));
    if (model_checked - checked < 100)
      fail($sformatf("%0d cancelled samples compared during the presetn pulses", model_checked - checked));
    write_register(IRQ_ENABLE, 32'h3);
  endtask

  // CTRL writes at pclk edges 1 to 3 after presetn end with pslverr and send
  // nothing, those at edges 1 and 2 held until edge 4. After the copy has
  // landed, a CTRL write sends its command.
  task automatic ctrl_after_presetn();
    logic [31:0] data;
    bit error;
    int wait_states;
    int requests_before;

    for (int n = 1; n <= 3; n++) begin
      requests_before = requests;
      @(posedge pclk);
      #0.5;
      presetn = 1'b0;
      irq_events = 1'b0;
      apb_release_edge = apb_edge_count + 2;
      apb.max_waits = 4;
      fork
        begin
          wait_apb_edge(apb_release_edge);
          #5.2;
          presetn = 1'b1;
        end
        begin
          access_at(n, 1'b1, CTRL, START, data, error, wait_states);
          if (wait_states != 3 - n || !error)
            fail($sformatf("CTRL write at pclk edge %0d after presetn: pslverr %b, %0d wait states, expected pslverr",
                           n, error, wait_states));
          access_at(n + 5, 1'b0, STATUS, 32'h0, data, error, wait_states);
          if (wait_states != 0 || error || data[2:0] != 3'h0)
            fail($sformatf("STATUS at pclk edge %0d after presetn reads %h, pslverr %b, after a START at edge %0d",
                           n + 5, data, error, n));
        end
      join
      apb.max_waits = 16;
      wait_cycles(600);
      if (requests != requests_before) begin
        fail($sformatf("a request after START written at pclk edge %0d after presetn", n));
        abort_to_idle();
      end
      expect_register(CORE_STATE, 32'hF, IDLE, "CORE_STATE after a CTRL write in presetn");
    end

    // BASE_DELAY lands at edge 3, and UPDATE at edge 15 sends it
    @(posedge pclk);
    #0.5;
    presetn = 1'b0;
    apb_release_edge = apb_edge_count + 2;
    fork
      begin
        wait_apb_edge(apb_release_edge);
        #12.7;
        presetn = 1'b1;
      end
      begin
        access_at(3, 1'b1, BASE_DELAY, 32'd100, data, error, wait_states);
        if (wait_states != 0 || error)
          fail($sformatf("BASE_DELAY write at pclk edge 3 after presetn: pslverr %b, %0d wait states", error,
                         wait_states));
        for (int n = 6; n <= 12; n += 3) begin
          access_at(n, 1'b0, STATUS, 32'h0, data, error, wait_states);
          if (n == 12 && data !== 32'h0)
            fail($sformatf("STATUS at pclk edge 12 after presetn reads %h", data));
        end
        access_at(15, 1'b1, CTRL, UPDATE, data, error, wait_states);
        if (wait_states != 0 || error)
          fail($sformatf("UPDATE at pclk edge 15 after presetn: pslverr %b, %0d wait states", error, wait_states));
      end
    join
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE after presetn");
    reset_active_config();
    active_base = 32'd100;
    start_acquisition(0);
    abort_to_idle();
  endtask

  // Give the clk domain a state and an error count, then reset it with
  // STATUS and a clk-domain register read in turn, from the assertion until
  // the first copy after the reset has landed. No read may return the old
  // values, and every read while STATUS[3] is 1 ends with pslverr. An
  // UPDATE accepted just before the reset is dropped.
  task automatic core_reset_copy(bit test);
    logic [31:0] data;
    logic [31:0] state_before;
    logic [31:0] counts_before;
    logic [7:0] address;
    string when;
    bit error;
    int wait_states;
    bit seen;
    bit cleared;
    int after_clear;
    bit released;

    when = "in function mode";
    if (test)
      when = "in test mode";
    configure();
    start_acquisition(0);
    wait_samples(acq_first + 200, 20000);
    close_offset = 3;
    close_requests = 1;
    wait_cycles(64);
    read_register(CORE_STATE, state_before);
    read_register(ERR_COUNTS, counts_before);
    if (state_before[3:0] == 4'(IDLE) || counts_before == 32'h0)
      fail($sformatf("bench: CORE_STATE %h and ERR_COUNTS %h before rst_n", state_before, counts_before));

    // UPDATE of BASE 120, then rst_n 5 ns after the write
    write_register(BASE_DELAY, 32'd120);
    if (test) begin
      test_mode = 1'b1;
      note("test mode on");
    end
    write_register(CTRL, UPDATE);
    #5;
    rst_n = 1'b0;
    rx_on = 1'b0;
    handover_active = 1'b0;
    free_window = 1'b0;
    acq_pending = 1'b0;
    check_quiet(when);
    note($sformatf("rst_n asserted %s in acquisition, 5 ns after UPDATE", when));

    seen = 1'b0;
    cleared = 1'b0;
    after_clear = 0;
    released = 1'b0;
    fork
      begin
        wait_cycles(40);
        if (test) begin
          // The sample sent at the last edge in reset is taken at the first
          // edge after the release, which falls in the low phase.
          #1;
          rx_wait = 0;
          rx_on = 1'b1;
          preroll_request = 1'b1;
          @(posedge clk);
          @(negedge clk);
          #1.3;
        end else begin
          #(period_ns * 0.5);
        end
        rst_n = 1'b1;
        released = 1'b1;
        reset_active_config();
        expect_no_ready = 1'b1;
        note("rst_n released");
        if (!test) begin
          preroll_request = 1'b1;
          @(posedge clk);
          @(negedge clk);
          rx_wait = 0;
          rx_on = 1'b1;
        end
      end
      begin
        for (int index = 0; index < 90 && after_clear < 2; index++) begin
        address = index % 3 == 0 ? STATUS : index % 3 == 1 ? CORE_STATE : ERR_COUNTS;
        transfer(1'b0, address, 32'h0, data, error, wait_states);
        if (wait_states != 0) begin
          fail($sformatf("read of %h %s: %0d wait states", address, when, wait_states));
        end else if (address == STATUS) begin
          if (error || data[31:4] != 28'h0 || (data[3] && data[2:0] != 3'h0))
            fail($sformatf("STATUS in rst_n %s reads %h, pslverr %b", when, data, error));
          if (data[3] && cleared)
            fail($sformatf("STATUS[3] set again after the copy %s", when));
          if (!data[3] && seen && !released)
            fail($sformatf("STATUS[3] clear while rst_n is asserted %s", when));
          if (data[3])
            seen = 1'b1;
          else if (seen && released)
            cleared = 1'b1;
        end else if (seen) begin
          if (error && data !== 32'h0)
            fail($sformatf("read of %h with pslverr %s returned %h", address, when, data));
          if (error && cleared)
            fail($sformatf("read of %h %s ended with pslverr after STATUS[3] cleared", address, when));
          if (!error && data !== 32'h0)
            fail($sformatf("register %h reads %h %s after STATUS[3] was seen, %h before the reset", address, data,
                           when, address == CORE_STATE ? state_before : counts_before));
          if (cleared)
            after_clear++;
        end
        end
      end
    join
    if (!seen || !cleared)
      fail($sformatf("STATUS[3] %s: set %b, then clear %b", when, seen, cleared));
    note($sformatf("STATUS[3] cleared after rst_n %s, and the clk-domain registers read their reset values", when));

    // the reset is seen, and the UPDATE dropped
    expect_register(IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS[2] after rst_n");
    write_register(IRQ_STATUS, 32'h4);
    expect_register(STATUS, 32'hF, 32'h0, "STATUS after rst_n");
    expect_register(CORE_STATE, 32'h1FF, IDLE, "CORE_STATE after rst_n");
    if (test) begin
      test_mode = 1'b0;
      note("test mode off");
    end

    // START without UPDATE works from the reset configuration
    start_acquisition(0);
    abort_to_idle();
  endtask

  // A short rst_n pulse with no clk edge in it, in test mode, followed by
  // presetn or by a second rst_n before the APB side has answered the
  // first. An UPDATE accepted after the pulses must then be taken, unless
  // STATUS[3] shows a reset seen after it was accepted.
  task automatic short_resets(bit second_core, realtime gap_ns);
    logic [31:0] data;
    logic [31:0] values [$];
    bit errors_seen [$];
    longint setup_edges [$];
    string what;
    bit error;
    int wait_states;
    bit accepted;
    bit later_reset;
    bit taken;

    what = $sformatf("presetn %0.1f ns after a short rst_n in test mode", gap_ns);
    if (second_core)
      what = $sformatf("rst_n %0.1f ns after a short rst_n in test mode", gap_ns);
    test_mode = 1'b1;

    // Assert and release each reset in the low phase of its clock.
    @(negedge clk);
    #0.8;
    rst_n = 1'b0;
    #3.0;
    rst_n = 1'b1;
    reset_active_config();
    #(gap_ns - 3.0);
    if (second_core) begin
      @(negedge clk);
      #0.8;
      rst_n = 1'b0;
      #3.0;
      rst_n = 1'b1;
    end else begin
      presetn = 1'b0;
      irq_events = 1'b0;
      @(negedge pclk);
      #3.0;
      presetn = 1'b1;
    end
    note(what);

    // write UPDATE until it is accepted
    write_register(BASE_DELAY, 32'd104, 1'b0);
    accepted = 1'b0;
    for (int trial = 0; trial < 20 && !accepted; trial++) begin
      transfer(1'b1, CTRL, UPDATE, data, error, wait_states);
      accepted = wait_states == 0 && !error;
    end
    if (!accepted) begin
      fail($sformatf("UPDATE refused 20 times after %s", what));
      test_mode = 1'b0;
      return;
    end

    // follow STATUS until the UPDATE is no longer pending
    read_burst(STATUS, 16, values, errors_seen, setup_edges);
    later_reset = 1'b0;
    foreach (values[index]) begin
      if (values[index][3])
        later_reset = 1'b1;
      if (!values[index][3] && !values[index][2])
        break;
    end
    wait_register(STATUS, 32'hC, 32'h0, 20, "UPDATE after the short resets");
    expect_register(CORE_STATE, 32'hFF, IDLE, "CORE_STATE after the short resets");
    write_register(IRQ_STATUS, 32'h7);
    test_mode = 1'b0;

    // show the active BASE through the acquisition request
    active_base = later_reset ? 32'd68 : 32'd104;
    start_acquisition(0);
    taken = dly_value == 24'(104 - ACQ_LEAD);
    if (taken && later_reset)
      fail($sformatf("UPDATE taken after %s, with a reset seen after it was accepted", what));
    if (!taken && !later_reset)
      fail($sformatf("UPDATE accepted after %s dropped without a reset seen after it", what));
    if (taken)
      note($sformatf("UPDATE after %s taken", what));
    else
      note($sformatf("UPDATE after %s dropped", what));
    abort_to_idle();
  endtask

  // Two short rst_n pulses in test mode, gap_ns apart. The APB side must
  // see the second one too, so STATUS[3] reads 1 from the third pclk edge
  // after it, when no copy can have followed its release.
  task automatic core_pulse_pair(realtime gap_ns);
    logic [31:0] values [$];
    bit errors_seen [$];
    longint setup_edges [$];
    longint release_count;
    bit set;

    test_mode = 1'b1;
    @(negedge clk);
    #0.8;
    rst_n = 1'b0;
    #3.0;
    rst_n = 1'b1;
    #(gap_ns - 3.0);
    @(negedge clk);
    #0.8;
    rst_n = 1'b0;
    #3.0;
    rst_n = 1'b1;
    release_count = apb_edge_count;
    reset_active_config();

    // read STATUS with no idle cycle
    read_burst(STATUS, 8, values, errors_seen, setup_edges);
    set = 1'b0;
    foreach (values[index])
      if (setup_edges[index] - release_count >= 3 && values[index][3])
        set = 1'b1;
    if (!set)
      fail($sformatf("STATUS[3] clear from pclk edge 3 after a second short rst_n %0.1f ns after the first", gap_ns));
    wait_register(STATUS, 32'h8, 32'h0, 5, "short rst_n pulses");
    write_register(IRQ_STATUS, 32'h4);
    test_mode = 1'b0;
  endtask

  // Short presetn pulses in test mode, with both clocks from the tester's
  // 40 ns source. Each release falls 22.5 to 30 ns after a pclk edge, so a
  // pulse can hold one pclk edge, two or none.
  localparam int PULSE_WATCH = 48;
  localparam int EVENT_ROUNDS = 8;
  localparam int ROUND_EVENTS = 4;
  localparam realtime PULSE_ASSERT_NS [4] = '{22.5, 30.0, 26.0, 28.5};
  localparam realtime PULSE_RELEASE_NS [4] = '{30.0, 22.5, 27.5, 24.0};

  // Assert presetn assert_ns after a pclk edge and release it release_ns
  // after the edges-th edge from there, or in the same low phase.
  task automatic tester_pulse(int edges, realtime assert_ns, realtime release_ns);
    @(posedge pclk);
    #(assert_ns);
    presetn = 1'b0;
    irq_events = 1'b0;
    if (edges == 0) begin
      #(release_ns - assert_ns);
    end else begin
      repeat (edges) @(posedge pclk);
      #(release_ns);
    end
    presetn = 1'b1;
    apb_release_edge = apb_edge_count;
  endtask

  function automatic string pulse_name(int edges);
    if (edges == 0)
      return "presetn inside one pclk low phase";
    if (edges == 1)
      return "presetn over 1 pclk edge";
    return $sformatf("presetn over %0d pclk edges", edges);
  endfunction

  // Pulse presetn over four edges, which clears every command on both sides.
  task automatic clearing_pulse();
    tester_pulse(4, 25.0, 25.0);
    wait_register(STATUS, 32'hF, 32'h0, 5, "presetn over 4 pclk edges");
  endtask

  // No request may follow a pulse, and CORE_STATE must still read state
  // once the copy has landed. After a failure the bench returns the block
  // to IDLE.
  task automatic judge_pulse(int requests_before, int state, string what, output bit kept);
    logic [31:0] data;
    longint stop;
    bit error;
    int wait_states;

    fork
      begin
        stop = cycle + PULSE_WATCH;
        while (requests == requests_before && cycle < stop)
          @(negedge clk);
        if (requests != requests_before) begin
          free_window = 1'b1;
          expect_no_ready = 1'b0;
        end
      end
      begin
        access_at(COPY_LATEST_EDGE, 1'b0, STATUS, 32'h0, data, error, wait_states);
        note($sformatf("STATUS at pclk edge %0d after %s reads %h", COPY_LATEST_EDGE, what, data));
      end
    join
    kept = requests == requests_before;
    if (!kept)
      fail($sformatf("request %0d after %s", dly_value, what));
    wait_register(STATUS, 32'hF, 32'h0, 5, what);
    read_register(CORE_STATE, data);
    if (data[3:0] != 4'(state)) begin
      fail($sformatf("CORE_STATE reads %h after %s, expected state %0d", data, what, state));
      kept = 1'b0;
    end
    if (kept) begin
      note($sformatf("no request and state %0d after %s", state, what));
    end else begin
      free_window = 1'b1;
      abort_to_idle();
    end
  endtask

  // START, ABORT in IDLE, then a short pulse
  task automatic pulse_after_abort(int edges, realtime assert_ns, realtime release_ns);
    int requests_before;
    bit kept;

    start_acquisition(0);
    wait_cycles(20);
    abort_to_idle();
    wait_cycles(40);
    requests_before = requests;
    tester_pulse(edges, assert_ns, release_ns);
    judge_pulse(requests_before, IDLE, {pulse_name(edges), " after START and ABORT in IDLE"}, kept);
  endtask

  // a short pulse in tracking, after the commands given since the last one
  task automatic pulse_in_tracking(int edges, realtime assert_ns, realtime release_ns, string commands);
    int requests_before;
    bit kept;

    wait_tracking(40, case_nrx * rx_spacing);
    requests_before = requests;
    tester_pulse(edges, assert_ns, release_ns);
    judge_pulse(requests_before, TRACK, {pulse_name(edges), " in tracking after ", commands}, kept);
    if (!kept) begin
      start_acquisition(0);
      wait_tracking(40, case_nrx * rx_spacing);
      clearing_pulse();
    end
  endtask

  // Stop the replica for 50 cycles, so that tracking underflows, and wait
  // until the repeated handover has cancelled a few samples.
  task automatic repeat_handover(string what);
    int requests_before;
    longint stop;

    requests_before = requests;
    free_window = 1'b1;
    rep_stall = 1'b1;
    stall_used = 1'b1;
    wait_cycles(50);
    rep_stall = 1'b0;
    stop = cycle + 2000;
    while (requests == requests_before && cycle < stop)
      @(posedge clk);
    if (requests == requests_before)
      fail($sformatf("no final request after the underflow of %s", what));
    wait_tracking(8, 4000);
  endtask

  // After each pulse, enable the tracking entry and clear IRQ_STATUS. Each
  // of the handovers that the underflows then repeat must set IRQ_STATUS[0]
  // and raise irq. A round starts from a pulse over four edges, which
  // restarts the status handshake, and places the short pulse 0 to 14
  // cycles after the copy has landed, so that the pulses meet the handshake
  // at eight points of its round trip. The four events of a round meet it
  // at other points.
  task automatic events_after_pulses();
    logic [31:0] data;
    string what;
    int edges;

    for (int round = 0; round < EVENT_ROUNDS; round++) begin
      edges = 1 + round % 2;
      clearing_pulse();
      wait_cycles(2 * round);
      tester_pulse(edges, PULSE_ASSERT_NS[round % 4], PULSE_RELEASE_NS[round % 4]);
      wait_cycles(40);
      write_register(IRQ_ENABLE, 32'h1);
      write_register(IRQ_STATUS, 32'h7);
      for (int event_index = 0; event_index < ROUND_EVENTS; event_index++) begin
        what = $sformatf("tracking entry %0d after %s", event_index + 1, pulse_name(edges));
        wait_cycles(3 * event_index);
        repeat_handover(what);
        expect_register(CORE_STATE, 32'hFF, TRACK, {"CORE_STATE at ", what});
        read_register(IRQ_STATUS, data);
        @(negedge pclk);
        if (data[2:0] !== 3'h1 || irq !== 1'b1)
          fail($sformatf("%s lost: IRQ_STATUS %h, irq %b", what, data[2:0], irq));
        write_register(IRQ_STATUS, 32'h7);
      end
      note($sformatf("tracking entries after %s checked", pulse_name(edges)));
    end
  endtask

  // Short rst_n pulse pairs at the tester's clocks
  localparam int PAIR_OFFSETS = 3;
  localparam int PAIR_FIRST_GAP = 5;
  localparam int PAIR_LAST_GAP = 9;
  localparam int PAIR_EVENTS = 4;
  localparam int EVENT_EDGES = 14;

  // STATUS[3] after the last rst_n release at the tester's clocks. A read
  // with its setup phase at pclk edge 1 or 2 may still come before the
  // assertion reaches the pclk side, so the lower bound starts at edge 3.
  localparam int HELD_FIRST_EDGE = 3;
  localparam int HELD_LAST_EDGE = 12;
  localparam int CLEAR_LATEST_EDGE = 16;
  localparam int CLEAR_READS = 10;
  localparam int SINGLE_OFFSETS = 8;
  int clear_earliest = -1;
  int clear_latest = -1;

  // Read STATUS with no idle cycle from the release, counted from
  // release_count, with the first setup phase at edge 3, or at edge 4 when
  // late is set. Bit 3 must read 1 up to HELD_LAST_EDGE and 0 from
  // CLEAR_LATEST_EDGE on.
  task automatic status_after_release(longint release_count, bit late, string what);
    logic [31:0] values [$];
    bit errors_seen [$];
    longint setup_edges [$];
    longint edge_number;
    int cleared;

    if (late) begin
      @(negedge pclk);
      #1;
    end
    read_burst(STATUS, CLEAR_READS, values, errors_seen, setup_edges);
    if (setup_edges.size() > 0 && setup_edges[0] - release_count != HELD_FIRST_EDGE + late)
      fail($sformatf("bench: first STATUS read at pclk edge %0d after %s, aimed at %0d",
                     setup_edges[0] - release_count, what, HELD_FIRST_EDGE + late));

    // judge each read
    cleared = -1;
    foreach (values[index]) begin
      edge_number = setup_edges[index] - release_count;
      if (errors_seen[index])
        fail($sformatf("STATUS at pclk edge %0d after %s ended with pslverr", edge_number, what));
      if (values[index][3] !== 1'b1 && edge_number <= HELD_LAST_EDGE)
        fail($sformatf("STATUS[3] clear at pclk edge %0d after %s, expected 1 up to edge %0d", edge_number, what,
                       HELD_LAST_EDGE));
      if (values[index][3] !== 1'b0 && edge_number >= CLEAR_LATEST_EDGE)
        fail($sformatf("STATUS[3] still 1 at pclk edge %0d after %s", edge_number, what));
      if (values[index][3] === 1'b0 && cleared < 0)
        cleared = int'(edge_number);
    end

    // keep the range of first clear reads
    if (cleared >= 0) begin
      if (clear_earliest < 0 || cleared < clear_earliest)
        clear_earliest = cleared;
      if (cleared > clear_latest)
        clear_latest = cleared;
    end
    note($sformatf("STATUS[3] first reads 0 at pclk edge %0d after %s", cleared, what));
  endtask

  // Assert rst_n 23 ns after a clk edge and release it release_ns after
  // the edges-th edge from there, or in the same low phase.
  task automatic tester_core_pulse(int edges, realtime release_ns);
    @(posedge clk);
    #23.0;
    rst_n = 1'b0;
    if (edges == 0) begin
      #(release_ns - 23.0);
    end else begin
      repeat (edges) @(posedge clk);
      #(release_ns);
    end
    rst_n = 1'b1;
    reset_active_config();
  endtask

  // Two short rst_n pulses, the second with no clk edge in it and placed
  // gap edges after the release of the first. Once STATUS[3] has cleared,
  // each of the error events that follow must set IRQ_STATUS[1] and raise
  // irq.
  task automatic core_pulse_events(int offset, int first_edges, int gap);
    logic [31:0] data;
    longint shown_edge;
    longint release_count;
    int saved_latency;
    string first;
    string what;

    first = "over 1 edge";
    if (first_edges == 0)
      first = "inside a low phase";
    what = $sformatf("rst_n %0d clk edges after rst_n %s, offset %0d", gap, first, offset);

    // pulse twice, offset cycles after a STATUS read
    wait_register(STATUS, 32'hF, 32'h0, 5, "STATUS before the rst_n pair");
    wait_cycles(offset);
    tester_core_pulse(first_edges, 26.0 + 1.0 * (offset % 4));
    repeat (gap - 1) @(posedge clk);
    tester_core_pulse(0, 29.5 - 1.0 * (gap % 4));
    release_count = apb_edge_count;

    // check the outcome of rst_n alone
    status_after_release(release_count, (gap + first_edges + offset / 2) % 2 == 1, what);
    wait_register(STATUS, 32'hF, 32'h0, 5, what);
    expect_register(IRQ_STATUS, 32'h4, 32'h4, {"IRQ_STATUS[2] after ", what});
    expect_register(CORE_STATE, 32'h1FF, IDLE, {"CORE_STATE after ", what});

    // raise underflows in FILL, each from a START in IDLE or ERROR
    saved_latency = rep_latency;
    rep_latency = 1;
    rep_stall = 1'b1;
    for (int index = 0; index < PAIR_EVENTS; index++) begin
      stall_used = 1'b1;
      start_acquisition(0);
      wait_register(ERR_COUNTS, 32'hFFFFFFFF, 32'(index + 1) << 16, 20,
                    $sformatf("underflow %0d after %s", index + 1, what));
      shown_edge = apb_edge_count;
      expect_register(CORE_STATE, 32'hFF, ERROR | (ERROR_UNDERFLOW << 4),
                      $sformatf("CORE_STATE after underflow %0d after %s", index + 1, what));

      // The count can reach the copy one round before the event bit, so
      // IRQ_STATUS is read 14 pclk cycles after the count is seen, the
      // longest that an event may take to set its bit.
      wait_apb_edge(shown_edge + EVENT_EDGES);
      read_register(IRQ_STATUS, data);
      @(negedge pclk);
      if (data[1] !== 1'b1 || irq !== 1'b1)
        fail($sformatf("error %0d lost after %s: IRQ_STATUS %h, irq %b", index + 1, what, data[2:0], irq));
    end
    rep_stall = 1'b0;
    rep_latency = saved_latency;
    expect_no_ready = 1'b1;
    note($sformatf("error events after %s checked", what));
  endtask

  // One rst_n pulse over edges clk edges, offset cycles after STATUS reads 0
  task automatic core_pulse_single(int edges, int offset, bit late);
    longint release_count;
    string what;

    what = $sformatf("rst_n over %0d clk edges, offset %0d", edges, offset);
    if (edges == 0)
      what = $sformatf("rst_n inside a low phase, offset %0d", offset);
    wait_register(STATUS, 32'hF, 32'h0, 5, {"STATUS before ", what});
    wait_cycles(offset);
    tester_core_pulse(edges, 26.0 + 0.5 * offset);
    release_count = apb_edge_count;
    status_after_release(release_count, late, what);
    wait_register(STATUS, 32'hF, 32'h0, 5, what);
  endtask

  // START then ABORT in IDLE, ABORT then START into tracking, and START,
  // ABORT and START into tracking again, each followed by short pulses
  task automatic tester_resets();
    configure();
    test_mode = 1'b1;
    use_tester_clocks(1'b1);
    clearing_pulse();

    // no command that nobody wrote
    pulse_after_abort(1, PULSE_ASSERT_NS[0], PULSE_RELEASE_NS[0]);
    pulse_after_abort(0, 23.0, 29.0);

    // the clk side keeps tracking
    write_register(CTRL, ABORT);
    wait_register(STATUS, 32'h2, 32'h0, 20, "ABORT in IDLE");
    start_acquisition(0);
    pulse_in_tracking(1, PULSE_ASSERT_NS[1], PULSE_RELEASE_NS[1], "ABORT and START");
    events_after_pulses();
    start_acquisition(0);
    abort_to_idle();
    start_acquisition(0);
    pulse_in_tracking(0, 23.0, 29.0, "START, ABORT and START");
    abort_to_idle();

    // check STATUS[3] after single rst_n pulses
    for (int edges = 0; edges < 3; edges++)
      for (int offset = 0; offset < SINGLE_OFFSETS; offset++)
        for (int late = 0; late < 2; late++)
          core_pulse_single(edges, offset, late[0]);
    write_register(IRQ_STATUS, 32'h7);
    expect_register(CORE_STATE, 32'h1FF, IDLE, "CORE_STATE after single rst_n pulses");
    note("single rst_n pulses checked");

    // check error events after rst_n pairs
    write_register(IRQ_ENABLE, 32'h2);
    for (int offset = 0; offset < 2 * PAIR_OFFSETS; offset += 2)
      for (int gap = PAIR_FIRST_GAP; gap <= PAIR_LAST_GAP; gap++)
        for (int edges = 0; edges < 2; edges++)
          core_pulse_events(offset, edges, gap);
    abort_to_idle();
    note($sformatf("STATUS[3] first read 0 at pclk edges %0d to %0d after the last rst_n", clear_earliest,
                   clear_latest));

    use_tester_clocks(1'b0);
    test_mode = 1'b0;
  endtask

  // rst_n followed by presetn in function mode
  localparam int ECHO_KINDS = 3;
  localparam int ECHO_LAST_EDGE = 18;
  localparam logic [31:0] ECHO_BASE = 32'd260;
  // The bench build delays apb_up by 1 ns at its synchronizer, so a presetn
  // that falls 0.5 ns before a clk edge reaches reset_echo a cycle earlier.
  localparam realtime ECHO_BEFORE_NS = 0.5;
  localparam realtime ECHO_PHASE_NS [4] = '{1.3, 3.1, 5.2, 7.4};
  localparam realtime ECHO_HOLD_NS [4] = '{1.0, 13.7, 31.0, 60.0};
  localparam realtime ECHO_OTHER_NS [4] = '{0.2, 2.2, 4.3, 7.9};

  int echo_trials;
  int echo_taken;

  // rst_n of 1 ns, then of half a clk cycle to three cycles
  function automatic realtime echo_width(int index);
    if (index == 0)
      return 1.0;
    return period_ns * (index == 1 ? 0.5 : real'(index - 1));
  endfunction

  // Write UPDATE of BASE 260, START from kind 1 on and ABORT in kind 2,
  // each once since a clearing presetn. rst_n then falls phase_ns after a
  // clk edge for width_ns, and presetn falls before_ns ahead of the edges-th
  // clk edge from there, for hold_ns. No command from before rst_n may be
  // taken, the state must be IDLE and START must carry the reset BASE.
  task automatic core_then_apb(int kind, realtime phase_ns, realtime width_ns, int edges, realtime before_ns,
                               realtime hold_ns);
    logic [31:0] data;
    longint reset_edge;
    int apb_edges;
    int requests_before;
    realtime apb_delay;
    string commands;
    string what;
    bit kept;

    // Clear the command toggles first. A command written twice since the
    // last presetn leaves its toggle as it was, and a stale one would not show.
    presetn = 1'b0;
    irq_events = 1'b0;
    #20.0;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    wait_register(STATUS, 32'hF, 32'h0, 5, "presetn before the commands");

    // send the commands once each
    write_register(BASE_DELAY, ECHO_BASE);
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE of BASE 260");
    active_base = ECHO_BASE;
    commands = "UPDATE";
    if (kind > 0) begin
      start_acquisition(0);
      commands = "UPDATE and START";
    end
    if (kind > 1) begin
      wait_cycles(20 + 10 * (edges % 5));
      write_register(CTRL, ABORT);
      commands = "UPDATE, START and ABORT";
    end
    wait_register(STATUS, 32'h7, 32'h0, 20, {commands, " before rst_n"});
    wait_cycles(20);

    // pulse rst_n, then presetn
    @(posedge clk);
    #(phase_ns);
    handover_active = 1'b0;
    acq_pending = 1'b0;
    expect_no_ready = 1'b0;
    rst_n = 1'b0;
    reset_edge = apb_edge_count;
    requests_before = requests;
    apb_delay = edges * period_ns - before_ns - phase_ns;
    fork
      begin
        #(width_ns);
        rst_n = 1'b1;
        reset_active_config();
      end
      begin
        #(apb_delay);
        presetn = 1'b0;
        apb_edges = int'(apb_edge_count - reset_edge);
        #(hold_ns);
        presetn = 1'b1;
      end
    join
    what = $sformatf("presetn %0.2f ns (pclk edge %0d) after rst_n of %0.2f ns, %0.1f ns long, after %s", apb_delay,
                     apb_edges, width_ns, hold_ns, commands);

    // check that nothing from before rst_n is taken
    repeat (2) @(posedge pclk);
    wait_register(STATUS, 32'hF, 32'h0, 5, what);
    kept = requests == requests_before;
    if (!kept)
      fail($sformatf("request %0d after %s", dly_value, what));
    read_register(CORE_STATE, data);
    if (data[8:0] != 9'(IDLE)) begin
      fail($sformatf("CORE_STATE reads %h after %s, expected IDLE", data, what));
      kept = 1'b0;
    end
    if (!kept)
      abort_to_idle();

    // show the reset BASE through START
    start_acquisition(0);
    if (dly_value !== 24'(68 - ACQ_LEAD)) begin
      fail($sformatf("acquisition request %0d after %s, expected %0d", dly_value, what, 68 - ACQ_LEAD));
      kept = 1'b0;
    end
    abort_to_idle();
    echo_trials++;
    if (!kept)
      echo_taken++;
    else
      note($sformatf("nothing taken after %s", what));
  endtask

  // Sweep presetn from the first clk edge after rst_n to the 18th, about 8
  // pclk cycles, with each kind of command, then at other phases of clk.
  task automatic core_then_apb_cases();
    int trial;

    note("rst_n followed by presetn in function mode");
    echo_trials = 0;
    echo_taken = 0;
    rx_on = 1'b0;
    trial = 0;
    for (int edges = 1; edges <= ECHO_LAST_EDGE; edges++)
      for (int kind = 0; kind < ECHO_KINDS; kind++) begin
        core_then_apb(kind, ECHO_PHASE_NS[trial % 4], echo_width(trial % 5), edges, ECHO_BEFORE_NS,
                      ECHO_HOLD_NS[(trial / 4) % 4]);
        trial++;
      end
    foreach (ECHO_OTHER_NS[index])
      core_then_apb(1, ECHO_PHASE_NS[0], 1.0, 4 + index, ECHO_OTHER_NS[index], ECHO_HOLD_NS[index]);
    note($sformatf("rst_n followed by presetn: %0d trials, %0d took a command from before rst_n", echo_trials,
                   echo_taken));
    preroll_request = 1'b1;
    rx_on = 1'b1;
  endtask

  task automatic resets_cases(string test_name);
    if (test_name != "resets")
      return;
    note("resets after presetn and in test mode");
    ctrl_after_presetn();
    core_reset_copy(1'b0);
    core_reset_copy(1'b1);
    // Each trial toggles the START request once, so the second round meets
    // every gap with the other parity of the request.
    for (int round = 0; round < 2; round++) begin
      for (int trial = 0; trial < 8; trial++)
        short_resets(1'b0, 12.0 + 3.0 * trial);
      start_acquisition(0);
      abort_to_idle();
    end
    for (int trial = 0; trial < 3; trial++)
      short_resets(1'b1, 50.0 + 25.0 * trial);
    for (int trial = 0; trial < 14; trial++)
      core_pulse_pair(36.0 + 8.0 * trial);
    tester_resets();
    core_then_apb_cases();
    write_register(IRQ_ENABLE, 32'h3);
  endtask
