// Commands, handovers and resets at their boundaries

  localparam int LAST_TAP_SAMPLE = WALK_INTERVAL + N_TAPS - 1;
  localparam int DECISION_SLOT = 4;
  localparam logic [31:0] LIMIT_FIELD = 32'h00010000;
  localparam logic [31:0] FT_ENABLE_FIELD = 32'h01000000;

  // A read of a clk-domain register returns a value that it held at most
  // this many pclk cycles before the read's access phase.
  localparam int COPY_AGE = 12;

  // Wait for the acceptance of tracking sample m - 2, then stretch the gap
  // before sample m by up to two cycles until a pclk edge lands a command
  // task of the given transfers from cycle R + first to R + last, R being
  // the rx_valid of m. Give R, the predicted cycle and the edge, or a cycle
  // of -1. The spacing is restored behind the caller, whose command task
  // can start before sample m - 1 arrives.
  task automatic aim_at_sample(int m, int first, int last, int transfers, output longint r, output longint take,
                               output realtime start_edge);
    int j;
    int stretch;
    longint older;
    longint stop;

    j = m + HANDOVER_LEAD;
    r = -1;
    take = -1;
    stop = cycle + 64 * case_spacing;
    while (!(handover_active && handover_j >= j - 1) && cycle < stop)
      @(negedge clk);
    if (!handover_active || handover_j != j - 1) begin
      fail($sformatf("bench: tracking sample %0d not accepted in time to aim at sample %0d", m - 2, m));
      return;
    end
    older = accept_cycle[(j - 2) % RING];
    for (stretch = 0; stretch <= 2; stretch++) begin
      r = older + 2 * case_spacing + stretch;
      take = aim_command(r + first, r + last, transfers, start_edge);
      if (take >= 0)
        break;
    end
    if (take < 0)
      return;
    rx_spacing = case_spacing + stretch;
    fork
      begin
        while (handover_j < j)
          @(negedge clk);
        rx_spacing = case_spacing;
      end
    join_none
  endtask

  // Place the echo of the running synthetic case extra samples later than
  // at the final request, from received line first on.
  function automatic void shift_echo(int first, int extra);
    int delay;

    if (file_mode && file_next > first)
      fail($sformatf("bench: received sample %0d already sent when the echo moves", first));
    delay = synthetic_tau + synthetic_shift + extra;
    for (int line = first; line < case_nrx; line++)
      rx_mem[line] = {12'(synthetic_echo(line - synthetic_first, delay, 0)),
                      12'(synthetic_echo(line - synthetic_first, delay, 1))};
    note($sformatf("echo %0d samples later than at the final request from received sample %0d", extra, first));
  endfunction

  // Book an acquisition request for a START written outside
  // start_acquisition.
  function automatic void expect_acquisition();
    acquisition++;
    acq_first = ACQ_START;
    acq_pending = 1'b1;
    expect_no_ready = 1'b0;
    seed_known = 1'b0;
    walked_total = 0;
  endfunction

  task automatic wait_acquisition_request(string what);
    longint stop;

    stop = cycle + 600;
    while (acq_pending && cycle < stop)
      @(posedge clk);
    if (acq_pending)
      fail($sformatf("no acquisition request after %s", what));
  endtask

  // End the replica stream so that tracking sample m underflows. In the
  // middle of a walk scan this ends the scan with no decision, so the
  // repeated handover is requested for the current FINAL_DELAY, and WALK
  // reads 0 after its final request.
  task automatic underflow_in_scan(int m);
    logic [31:0] counts;
    int requests_before;
    int last_j;
    longint stop;

    wait_tracking(m - 60, case_nrx * case_spacing);
    read_register(ERR_COUNTS, counts);
    @(negedge clk);
    requests_before = requests;
    rep_cap = pushed(m - 1, line_offset) + 1;
    pass_from_j = m + HANDOVER_LEAD;
    stall_used = 1'b1;
    last_j = handover_j;
    stop = cycle + 200 * case_spacing;
    while (requests == requests_before && cycle < stop) begin
      last_j = handover_j;
      @(negedge clk);
    end
    if (requests == requests_before) begin
      fail($sformatf("no final request after an underflow at tracking sample %0d", m));
      return;
    end
    note($sformatf("underflow at tracking sample %0d of a walk scan, final request %0d", m, dly_value));
    if (last_j <= m + HANDOVER_LEAD)
      fail($sformatf("final request after sample j = %0d, before the underflow at j = %0d", last_j - 1,
                     m + HANDOVER_LEAD));
    wait_tracking(24, 20000);
    expect_register(WALK, 32'hFFFFFFFF, 32'h0, $sformatf("WALK after an underflow at m = %0d of a walk scan", m));
    expect_register(ERR_COUNTS, 32'hFFFFFFFF, counts + 32'h00010000,
                    $sformatf("ERR_COUNTS after an underflow at m = %0d of a walk scan", m));
  endtask

  // START or ABORT at the last tap read of a walk scan
  // The first scan of walk_limit decides a step that is refused. The command
  // is taken from slot first to slot last of the sample that reads the last
  // tap, m = 523, slot 0 being the cycle in which it is accepted. Before the
  // decision cycle, slot 4, the command ends the scan with no decision, and
  // WALK keeps 0. From slot 4 on the refusal stands and sets LIMIT.
  // FINAL_DELAY keeps its value in both cases.
  task automatic scan_command(logic [31:0] command, int first, int last);
    string what;
    longint r;
    longint take;
    realtime start_edge;
    int slot;

    what = command == START ? "START" : "ABORT";
    wait_tracking(LAST_TAP_SAMPLE - 40, case_nrx * case_spacing);
    aim_at_sample(LAST_TAP_SAMPLE, 1 + first, 1 + last, 1, r, take, start_edge);
    if (take < 0) begin
      fail($sformatf("bench: no pclk edge lands %s in slots %0d to %0d of tracking sample %0d", what, first, last,
                     LAST_TAP_SAMPLE));
      return;
    end

    wait_edge(start_edge);
    if (command == START) begin
      start_acquisition(0);
      calibrate_command("START at the last tap read");
      take = request_cycle - REQUEST_DELAY;
    end else begin
      abort_to_idle();
      take = predicted_take(ctrl_write_time);
    end
    slot = int'(take - r - 1);
    note($sformatf("%s taken in slot %0d of tracking sample %0d, the last tap read of its scan", what, slot,
                   LAST_TAP_SAMPLE));
    if (slot < first || slot > last)
      fail($sformatf("%s taken in slot %0d of the last tap read, aimed at slots %0d to %0d", what, slot, first, last));

    // let the register copy pass the decision cycle
    repeat (COPY_AGE + 1) @(posedge pclk);
    expect_register(WALK, 32'hFFFFFFFF, slot >= DECISION_SLOT ? LIMIT_FIELD : 32'h0,
                    $sformatf("WALK after %s in slot %0d of the last tap read", what, slot));
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(expect_dfin),
                    $sformatf("FINAL_DELAY after %s in slot %0d of the last tap read", what, slot));
  endtask

  task automatic scan_command_cases();
    load_case("walk_limit");
    case_name = "scan_commands";
    case_nrx = 4200;
    case_ntx = case_nrx;
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    configure();
    start_acquisition(0);
    calibrate_command("START from IDLE");

    // START before the decision cycle, then ABORT in it
    scan_command(START, DECISION_SLOT - 1, DECISION_SLOT - 1);
    scan_command(ABORT, DECISION_SLOT, DECISION_SLOT);

    // an underflow at the last tap read, then START in the decision cycle of
    // the next scan and ABORT as its last tap is read
    start_acquisition(0);
    underflow_in_scan(LAST_TAP_SAMPLE);
    scan_command(START, DECISION_SLOT, DECISION_SLOT);
    scan_command(ABORT, 0, 0);
  endtask

  // presetn over a walk step
  // The pulse runs from the acceptance of tracking sample 508 to that of
  // 530. In it FREQ takes the tracking step of m = 512 as m = 514 is
  // accepted, a sample is dropped, and the later step of p = 525 moves
  // FINAL_DELAY and WALK. From pclk edge 3 on each read ends with pslverr
  // until the copy lands, by edge 12, and then returns the value from after
  // these events.
  localparam int PULSE_FIRST = 508;
  localparam int PULSE_LAST = 530;
  localparam int PULSE_LAST_EDGE = 24;

  task automatic presetn_over_step();
    logic [7:0] addresses [4];
    logic [31:0] previous [4];
    logic [31:0] expected [4];
    logic [31:0] data;
    bit error;
    int wait_states;
    int index;
    int landed_edge;

    addresses = '{FREQ, ERR_COUNTS, WALK, FINAL_DELAY};
    wait_tracking(PULSE_FIRST - 24, case_nrx * case_spacing);
    for (int k = 0; k < 4; k++)
      read_register(addresses[k], previous[k]);

    // hold presetn over the events
    while (handover_j <= PULSE_FIRST + HANDOVER_LEAD)
      @(negedge clk);
    presetn = 1'b0;
    irq_events = 1'b0;
    close_offset = 3;
    close_requests = 1;
    note($sformatf("presetn asserted after tracking sample %0d", PULSE_FIRST));
    while (handover_j <= PULSE_LAST + HANDOVER_LEAD)
      @(negedge clk);
    apb_release_edge = apb_edge_count + 2;
    wait_apb_edge(apb_release_edge);
    #4.0;
    presetn = 1'b1;

    // what the registers hold now, from the canceller model
    expected[0] = {8'd0, 24'(model_word)};
    expected[1] = previous[1] + 32'h1;
    expected[2] = {14'd0, walk_short, walk_limit, 8'(walk_earlier), 8'(walk_later)};
    expected[3] = 32'(model_dfin);
    note($sformatf("presetn released after tracking sample %0d: FREQ %0d to %0d, ERR_COUNTS %h to %h, WALK %h to %h, FINAL_DELAY %0d to %0d",
                   PULSE_LAST, previous[0], expected[0], previous[1], expected[1], previous[2], expected[2], previous[3],
                   expected[3]));
    if (walk_later != 1 || expected[3] == previous[3])
      fail($sformatf("bench: the model took %0d later steps in the pulse, expected 1", walk_later));
    if (expected[0] == previous[0])
      fail("bench: FREQ did not change in the pulse");

    // read each register in turn, every third pclk edge
    landed_edge = -1;
    index = 0;
    for (int n = 3; n <= PULSE_LAST_EDGE; n += 3) begin
      access_at(n, 1'b0, addresses[index % 4], 32'h0, data, error, wait_states);
      if (wait_states != 0) begin
        fail($sformatf("read of %h at pclk edge %0d after presetn over a walk step: %0d wait states",
                       addresses[index % 4], n, wait_states));
      end else if (error) begin
        if (data !== 32'h0)
          fail($sformatf("read of %h at pclk edge %0d after presetn ended with pslverr and data %h",
                         addresses[index % 4], n, data));
        if (landed_edge >= 0)
          fail($sformatf("register %h unavailable at pclk edge %0d after presetn, available at %0d",
                         addresses[index % 4], n, landed_edge));
        else if (n >= COPY_LATEST_EDGE)
          fail($sformatf("register %h unavailable at pclk edge %0d after presetn", addresses[index % 4], n));
      end else begin
        if (landed_edge < 0)
          landed_edge = n;
        if (data !== expected[index % 4])
          fail($sformatf("register %h at pclk edge %0d after presetn over a walk step reads %h, expected %h, %h before the pulse",
                         addresses[index % 4], n, data, expected[index % 4], previous[index % 4]));
      end
      index++;
    end
    note($sformatf("copy after presetn over a walk step read first at pclk edge %0d", landed_edge));

    // write back the registers that presetn cleared
    write_register(ACQ_CFG, case_acq_cfg);
    write_register(ACQ_LEN, case_acq_len);
    write_register(BASE_DELAY, case_base);
    write_register(SHIFTS, case_shifts);
    write_register(CANCEL_CFG, case_cancel);
    write_register(IRQ_ENABLE, 32'h3);
  endtask

  // WALK_ENABLE cleared after the last tap read of a scan
  // walk_entry with FT_ENABLE takes the later step of p = 525 in the pulse
  // above. The echo then moves one sample later twice, so that the scans at
  // m = 1024 and 1536 decide later steps. WALK_ENABLE is cleared after each
  // of them has read its last tap: at m = 1035 while the stream waits, so
  // that the UPDATE is taken between the decision and the move, and at
  // m = 1547 by an UPDATE aimed at slots 2 and 3 by the count of the STARTs,
  // before the decision cycle. Each decision must still move the taps and
  // FINAL_DELAY. WALK_ENABLE is set again between the two scans.
  localparam int SECOND_LAST_TAP = 2 * WALK_INTERVAL + N_TAPS - 1;
  localparam int THIRD_LAST_TAP = 3 * WALK_INTERVAL + N_TAPS - 1;
  localparam int ENABLE_AGAIN_AFTER = 3 * WALK_INTERVAL - 136;

  task automatic check_step_carried(int m, int steps, string how);
    wait_tracking(m + 2 + 16, 4 * WALK_INTERVAL * case_spacing);
    if (walk_later != steps)
      fail($sformatf("bench: %0d later steps in the model after m = %0d, expected %0d", walk_later, m + 2, steps));
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(model_dfin),
                    $sformatf("FINAL_DELAY after WALK_ENABLE was cleared %s", how));
    expect_register(WALK, 32'hFFFFFFFF, {14'd0, walk_short, walk_limit, 8'(walk_earlier), 8'(walk_later)},
                    $sformatf("WALK after WALK_ENABLE was cleared %s", how));
  endtask

  task automatic walk_clear_cases();
    logic [31:0] cancel;
    bit counts_checked;
    longint r;
    longint take;
    realtime start_edge;

    load_case("walk_entry");
    case_name = "walk_clear";
    counts_checked = check_counts;
    check_counts = 1'b0;
    case_nrx = 5600;
    case_ntx = case_nrx;
    case_cancel = case_cancel | FT_ENABLE_FIELD;
    cancel = case_cancel;
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    configure();
    start_acquisition(0);
    calibrate_command("START from IDLE");

    // an underflow in the middle of a scan that would step later
    underflow_in_scan(LAST_TAP_SAMPLE - 6);
    presetn_over_step();

    // clear WALK_ENABLE while the stream waits after m = 1035
    wait_tracking(WALK_STEP_SAMPLE + 8, case_nrx * case_spacing);
    shift_echo(file_next + 2, 1);
    walk_gate_segment = segment;
    walk_clear_from = SECOND_LAST_TAP + 1;
    walk_set_from = ENABLE_AGAIN_AFTER + 1;
    walk_enable_after(SECOND_LAST_TAP, cancel & ~WALK_ENABLE_FIELD);
    check_step_carried(SECOND_LAST_TAP, 2, "after the last tap read of the scan at m = 1024");

    // set it again, then clear it by an UPDATE aimed behind the last tap read
    shift_echo(file_next + 2, 2);
    walk_enable_after(ENABLE_AGAIN_AFTER, cancel);
    write_register(CANCEL_CFG, cancel & ~WALK_ENABLE_FIELD);
    wait_tracking(THIRD_LAST_TAP - 40, case_nrx * case_spacing);
    aim_at_sample(THIRD_LAST_TAP, 3, 4, 1, r, take, start_edge);
    if (take < 0) begin
      fail("bench: no pclk edge lands UPDATE behind the last tap read at m = 1547");
    end else begin
      wait_edge(start_edge);
      write_register(CTRL, UPDATE);
      take = predicted_take(ctrl_write_time);
      active_cancel = cancel & ~WALK_ENABLE_FIELD;
      note($sformatf("UPDATE clearing WALK_ENABLE taken in slot %0d of tracking sample %0d by the count of the STARTs",
                     take - r - 1, THIRD_LAST_TAP));
      if (take - r - 1 < 2 || take - r - 1 > 3)
        fail($sformatf("bench: UPDATE taken in slot %0d of tracking sample %0d by the count of the STARTs, aimed at 2 and 3",
                       take - r - 1, THIRD_LAST_TAP));
      wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE of WALK_ENABLE");
      check_step_carried(THIRD_LAST_TAP, 3, "before the decision cycle of the scan at m = 1536");
    end

    case_nrx = file_next + 8;
    finish_stream();
    check_decisions();
    abort_to_idle();
    walk_gate_segment = -1;
    check_counts = counts_checked;
  endtask

  // HANDOVER underflow at buffer latencies 2 to 15
  // An underflow in tracking starts each pair of handovers. The buffer stops
  // after held transfers of the fill and recovers so that the last fill
  // transfer comes in the cycle of the rx_valid of j = H, which must
  // underflow, with the next final request three cycles after j = H is
  // accepted, and then in the cycle before it, which must complete.
  int fill_transfers = 0;
  longint fill_last_cycle = -1;

  always @(posedge clk) begin
    if (dly_valid === 1'b1) begin
      fill_transfers = 0;
      fill_last_cycle = -1;
    end else if (rst_n && rep_valid && rep_ready === 1'b1) begin
      fill_transfers++;
      if (fill_transfers == N_TAPS + 2)
        fill_last_cycle = cycle;
    end
  end

  // Starve the handover whose final request has just been seen, and release
  // the buffer so that its last fill transfer comes margin cycles before
  // the rx_valid of j = H.
  task automatic boundary_handover(int latency, int held, int margin);
    longint rh;
    longint stop;
    int requests_before;
    string what;

    what = $sformatf("latency %0d, %0d transfers before the buffer stops, the last fill transfer %0d cycles before j = H",
                     latency, held, margin);
    requests_before = requests;
    rep_cap = held;
    pass_from_j = margin == 0 ? HANDOVER_LEAD : NO_CAP;
    stall_used = 1'b1;
    stop = cycle + 200;
    while (!(handover_active && handover_j >= 1) && cycle < stop)
      @(negedge clk);
    rh = accept_cycle[0] + HANDOVER_LEAD * rx_spacing;
    while (cycle < rh - margin - (N_TAPS + 2 - held) && cycle < stop)
      @(negedge clk);
    rep_cap = NO_CAP;
    while (handover_j <= HANDOVER_LEAD && requests == requests_before && cycle < stop)
      @(negedge clk);
    if (handover_j <= HANDOVER_LEAD || requests != requests_before) begin
      fail($sformatf("handover at %s: j = H not accepted before the next request", what));
      return;
    end
    if (accept_cycle[HANDOVER_LEAD] != rh || fill_last_cycle != rh - margin)
      fail($sformatf("bench: last fill transfer in cycle %0d and j = H in %0d, aimed at %0d and %0d", fill_last_cycle,
                     accept_cycle[HANDOVER_LEAD], rh - margin, rh));

    // an underflow repeats the request three cycles after j = H is accepted
    stop = cycle + 40;
    while (requests == requests_before && cycle < stop)
      @(negedge clk);
    if (margin == 0) begin
      if (requests == requests_before)
        fail($sformatf("no final request after the handover at %s", what));
      else if (request_cycle != rh + 1 + 3)
        fail($sformatf("final request %0d cycles after the rx_valid of j = H at %s, expected 4", request_cycle - rh,
                       what));
    end else if (requests != requests_before) begin
      fail($sformatf("final request %0d cycles after the rx_valid of j = H at %s, expected none", request_cycle - rh,
                     what));
    end
  endtask

  task automatic boundary_latency(int latency);
    logic [31:0] counts_before;
    logic [31:0] data;
    int handovers_before;
    int checked_before;
    int requests_before;
    longint stop;

    read_register(ERR_COUNTS, counts_before);
    handovers_before = handover_count;
    checked_before = model_checked;
    rep_latency = latency;

    // end the replica stream after the next transfer, so that tracking underflows
    requests_before = requests;
    free_window = 1'b1;
    stall_used = 1'b1;
    @(negedge clk);
    rep_cap = replica.index + 1;
    stop = cycle + 400;
    while (requests == requests_before && cycle < stop)
      @(negedge clk);
    if (requests == requests_before) begin
      fail($sformatf("no final request after an underflow in tracking at latency %0d", latency));
      return;
    end

    // one late by a cycle, one in time, each recovering in the middle of its fill
    boundary_handover(latency, 1 + (3 * latency) % 13, 0);
    boundary_handover(latency, 13 - (5 * latency) % 13, 1);
    wait_tracking(24, 20000);
    read_register(ERR_COUNTS, data);
    if (data !== counts_before + 32'h00020000)
      fail($sformatf("ERR_COUNTS %h after the handovers at latency %0d, %h before", data, latency, counts_before));
    expect_register(CORE_STATE, 32'hFF, TRACK, $sformatf("CORE_STATE after the handovers at latency %0d", latency));
    if (handover_count != handovers_before + 1 || model_checked - checked_before < 16)
      fail($sformatf("%0d handovers and %0d samples checked against the model at latency %0d", handover_count -
                     handovers_before, model_checked - checked_before, latency));
  endtask

  task automatic handover_boundaries();
    case_nrx = file_next + 14 * 60 + 4 * LATENCY_TRACKING + 200;
    for (int latency = 2; latency <= 15; latency++)
      boundary_latency(latency);
    note("handover boundaries checked at buffer latencies 2 to 15");
    rep_latency = case_latency;
  endtask

  // START in the first cycle of a final request under way
  // timing_phase is acquired up to its final request, which follows the
  // 144th received sample after the fine phase by 3 cycles from its
  // acceptance, in cycle R + 4. START is aimed at R + 2, the first cycle of
  // the request under way, with an UPDATE of BASE_DELAY landing two pclk
  // edges behind it and, of the edges that fit, taken 4 cycles after it
  // where the count of the STARTs allows. The request must be sent as
  // without the START, the acquisition request must follow 5 cycles after
  // its dly_valid, and it must carry the BASE that START copied.
  localparam int BEHIND_BASE = 100;

  task automatic start_in_request();
    int line;
    int stretch;
    longint line_cycle;
    longint request_due;
    longint take;
    longint behind;
    longint final_cycle;
    realtime start_edge;
    int requests_before;
    int samples;
    int length;

    load_case("timing_phase");
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    configure();
    write_register(BASE_DELAY, BEHIND_BASE);
    start_acquisition(0);
    calibrate_command("START from IDLE");
    wait_fine_request(samples);
    length = int'(active_acq_len[31:16]);
    line = fine_first + ACQ_LEAD + 128 + 4 * length + FINAL_SAMPLES - 1;
    wait_line(line - 2);
    line_cycle = watch_cycle;
    take = -1;
    for (stretch = 0; stretch <= 12; stretch++) begin
      request_due = line_cycle + 2 * case_spacing + stretch + 4;
      take = aim_command(request_due - 2, request_due - 2, 1, start_edge);
      behind = predicted_take(start_edge + 5 * PCLK_NS);
      if (take >= 0 && behind - take == 4)
        break;
    end
    if (take < 0 || behind - take != 4) begin
      fail("bench: no pclk edge lands START in the first cycle of the final request with UPDATE 4 cycles behind");
      abort_to_idle();
      return;
    end
    rx_spacing = case_spacing + stretch;
    fork
      begin
        wait_line(line - 1);
        rx_spacing = case_spacing;
      end
    join_none
    note($sformatf("gap before line %0d stretched by %0d cycles, START aimed at cycle %0d, final request due in %0d",
                   line, stretch, take, request_due));

    requests_before = requests;
    final_cycle = -1;
    fork
      begin
        wait_edge(start_edge);
        write_pair(CTRL, START, CTRL, UPDATE);
      end
      begin
        while (requests == requests_before && cycle < request_due + 40)
          @(negedge clk);
        if (requests == requests_before) begin
          fail("no final request after START in its first cycle");
        end else begin
          final_cycle = request_cycle;
          if (request_number != 3)
            fail($sformatf("request %0d after START in the first cycle of the final request, expected the final request",
                           request_number));
          if (request_cycle != request_due)
            fail($sformatf("final request in cycle %0d, %0d cycles after the rx_valid of its sample, expected 4",
                           request_cycle, request_cycle - request_due + 4));
        end
        expect_acquisition();
      end
    join
    // the UPDATE landed two pclk edges after START
    take = predicted_take(ctrl_write_time - 2 * PCLK_NS);
    behind = predicted_take(ctrl_write_time);
    note($sformatf("START arrives %0d cycles before the final request, UPDATE %0d cycles after START by the count of the STARTs",
                   request_due - take, behind - take));
    if (take != request_due - 2 || behind - take != 4)
      fail($sformatf("bench: START arrives %0d cycles before the final request and UPDATE %0d after it, aimed at 2 and 4",
                     request_due - take, behind - take));
    wait_acquisition_request("START in the first cycle of the final request");
    wait_register(STATUS, 32'h5, 32'h0, 20, "START and UPDATE");
    if (!acq_pending && dly_value !== 24'(int'(active_base) - ACQ_LEAD))
      fail($sformatf("acquisition request %0d after START in the first cycle of the final request and an UPDATE of BASE %0d behind it, expected %0d",
                     dly_value, BEHIND_BASE, int'(active_base) - ACQ_LEAD));
    if (!acq_pending) begin
      note($sformatf("START in the first cycle of the final request: final request in %0d, acquisition request %0d cycles later",
                     final_cycle, request_cycle - final_cycle));
      if (request_cycle - final_cycle != 5)
        fail($sformatf("acquisition request %0d cycles after the dly_valid of the final request, expected 5",
                       request_cycle - final_cycle));
    end
    active_base = BEHIND_BASE;
    abort_to_idle();
    write_register(BASE_DELAY, case_base);
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    active_base = case_base;
  endtask

  // START on the pclk side behind a pending ABORT or UPDATE
  // START waits there for the command written before it, and an UPDATE
  // written after it must not reach the copy that START takes: the
  // acquisition request carries the BASE as it stood at the START write.
  // Behind ABORT the UPDATE lands two pclk edges after START, while ABORT
  // is still pending, with a new BASE_DELAY written before all three.
  task automatic start_behind_abort();
    logic [31:0] data [];
    bit errors [];
    int old_base;

    old_base = int'(active_base);
    write_register(BASE_DELAY, BEHIND_BASE);
    expect_acquisition();
    transfer_chain(4, '{1'b1, 1'b1, 1'b1, 1'b0}, '{CTRL, CTRL, CTRL, STATUS}, '{ABORT, START, UPDATE, 32'h0}, data,
                   errors);
    note($sformatf("ABORT, START and UPDATE of BASE %0d back to back, STATUS %h after", BEHIND_BASE, data[3][2:0]));
    if (errors[0] || errors[1] || errors[2])
      fail($sformatf("ABORT, START and UPDATE back to back: pslverr %b %b %b", errors[0], errors[1], errors[2]));
    if (!data[3][0])
      note("START was no longer pending when the UPDATE behind it landed");
    wait_acquisition_request("START behind a pending ABORT");
    if (dly_value !== 24'(old_base - ACQ_LEAD))
      fail($sformatf("acquisition request %0d after START behind a pending ABORT and a later UPDATE of BASE %0d, expected %0d",
                     dly_value, BEHIND_BASE, old_base - ACQ_LEAD));
    wait_register(STATUS, 32'h7, 32'h0, 20, "START and UPDATE behind ABORT");
    active_base = BEHIND_BASE;
    abort_to_idle();
  endtask

  // Behind UPDATE, START is written either in the next CTRL write or in the
  // same one, and the second UPDATE once the first no longer reads pending.
  task automatic start_behind_update(bit together);
    logic [31:0] data [];
    bit errors [];
    logic [31:0] status;
    string waiting;
    string written;
    int carried;
    int reads;

    carried = BEHIND_BASE + 20 + int'(together);
    write_register(BASE_DELAY, carried);
    expect_acquisition();
    active_base = carried;
    if (together) begin
      written = "with";
      transfer_chain(2, '{1'b1, 1'b1}, '{CTRL, BASE_DELAY}, '{UPDATE | START, BEHIND_BASE}, data, errors);
      if (errors[0] || errors[1])
        fail($sformatf("UPDATE and START, then BASE_DELAY back to back: pslverr %b %b", errors[0], errors[1]));
    end else begin
      written = "after";
      transfer_chain(3, '{1'b1, 1'b1, 1'b1}, '{CTRL, CTRL, BASE_DELAY}, '{UPDATE, START, BEHIND_BASE}, data, errors);
      if (errors[0] || errors[1] || errors[2])
        fail($sformatf("UPDATE, START and BASE_DELAY back to back: pslverr %b %b %b", errors[0], errors[1], errors[2]));
    end

    // write UPDATE again as soon as the first is no longer pending
    reads = 0;
    do begin
      read_register(STATUS, status);
      reads++;
    end while (status[2] && reads < 20);
    write_register(CTRL, UPDATE);
    waiting = status[0] ? "still" : "no longer";
    note($sformatf("UPDATE of BASE %0d written while START, written %s an UPDATE of BASE %0d, was %s pending",
                   BEHIND_BASE, written, carried, waiting));
    wait_acquisition_request("START behind a pending UPDATE");
    if (dly_value !== 24'(carried - ACQ_LEAD))
      fail($sformatf("acquisition request %0d after START written %s an UPDATE of BASE %0d and a later UPDATE of BASE %0d, expected %0d",
                     dly_value, written, carried, BEHIND_BASE, carried - ACQ_LEAD));
    wait_register(STATUS, 32'h7, 32'h0, 20, "START and UPDATE behind UPDATE");
    active_base = BEHIND_BASE;
    abort_to_idle();

    // restore the case's BASE
    write_register(BASE_DELAY, case_base);
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    active_base = case_base;
  endtask

  // CTRL write at the edge at which its pending bit clears
  // A STATUS read whose setup phase is sampled at edge s shows a pending
  // bit as it stood after edge s - 1. Two trials read it after every edge
  // from the landing L of the command's write, the first after L, L + 2
  // and so on, the second after L + 1, L + 3 and so on, and give the edge C
  // at which it clears. A second write of the command landing at C must be
  // dropped and one landing at C + 1 accepted. Every trial lands at the same
  // clk phase, 431 pclk cycles after the one before.
  localparam int PROFILE_READS = 8;

  // Land transfer i at edge landing + offsets[i]. Offsets two apart are
  // queued back to back, three apart requested as the one before completes.
  task automatic land_transfers(longint landing, int count, int offsets [], bit writes [], logic [7:0] addresses [],
                                logic [31:0] values [], output logic [31:0] read_values [],
                                output bit slave_errors []);
    int first;
    longint landed [];

    read_values = new[count];
    slave_errors = new[count];
    landed = new[count];
    first = apb_served;
    fork
      for (int index = 0; index < count; index++) begin
        if (index == 0) begin
          wait_landing(landing + offsets[0]);
        end else if (offsets[index] - offsets[index - 1] == 2) begin
          wait (apb.phase == 1 && apb_served == first + index - 1);
        end else begin
          wait (apb_served == first + index);
          if (offsets[index] - offsets[index - 1] > 3)
            wait_landing(landing + offsets[index]);
        end
        apb_write = writes[index];
        apb_address = addresses[index];
        apb_data = values[index];
        apb_requests++;
      end
      for (int index = 0; index < count; index++) begin
        wait (apb_served == first + index + 1);
        read_values[index] = apb_read_data;
        slave_errors[index] = apb_error;
        landed[index] = pclk_edges;
      end
    join
    for (int index = 0; index < count; index++)
      if (landed[index] != landing + offsets[index])
        fail($sformatf("bench: transfer %0d landed at pclk edge %0d, aimed at %0d", index, landed[index],
                       landing + offsets[index]));
  endtask

  function automatic longint next_phase(longint reference);
    return reference + PHASE_CYCLES * ((pclk_edges + 12 - reference) / PHASE_CYCLES + 1);
  endfunction

  // Give the edge after the landing at which the pending bit of the
  // command clears, or -1.
  task automatic find_clear(logic [31:0] command, int position, inout longint reference, output int clear);
    logic [31:0] values [];
    bit errors [];
    int offsets [];
    bit writes [];
    logic [7:0] addresses [];
    logic [31:0] data [];
    bit pending [2 * PROFILE_READS];
    string profile;

    for (int parity = 0; parity < 2; parity++) begin
      offsets = new[PROFILE_READS + 1];
      writes = new[PROFILE_READS + 1];
      addresses = new[PROFILE_READS + 1];
      data = new[PROFILE_READS + 1];
      for (int index = 0; index <= PROFILE_READS; index++) begin
        offsets[index] = index == 0 ? 0 : 2 * index + parity;
        writes[index] = index == 0;
        addresses[index] = index == 0 ? CTRL : STATUS;
        data[index] = index == 0 ? command : 32'h0;
      end
      reference = next_phase(reference);
      if (command == START)
        expect_acquisition();
      land_transfers(reference, PROFILE_READS + 1, offsets, writes, addresses, data, values, errors);
      for (int index = 1; index <= PROFILE_READS; index++)
        pending[2 * index - 2 + parity] = values[index][position];
      if (command == START) begin
        wait_acquisition_request("START of the pending profile");
        abort_to_idle();
      end else begin
        wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE of the pending profile");
      end
    end

    profile = "";
    clear = -1;
    for (int offset = 0; offset < 2 * PROFILE_READS; offset++) begin
      profile = {profile, pending[offset] ? "1" : "0"};
      if (clear < 0 && !pending[offset])
        clear = offset;
    end
    note($sformatf("pending bit %0d after each edge from the landing of its write at the phase of pclk edge %0d: %s",
                   position, reference, profile));
    if (!pending[0] || clear < 0)
      fail($sformatf("bench: pending bit %0d reads %s after the edges from its landing", position, profile));
  endtask

  function automatic string pending_word(bit pending);
    string word;
    word = pending ? "pending" : "clear";
    return word;
  endfunction

  // Land a second UPDATE at edge C + late after the first, with BASE_DELAY
  // written between them, and show which BASE the next START carries.
  task automatic update_at_clear(inout longint reference, input int clear, input int late);
    logic [31:0] values [];
    bit errors [];
    int carried;
    int written;
    bit accepted;

    carried = 120 + late;
    written = 220 + late;
    write_register(BASE_DELAY, carried);
    reference = next_phase(reference);
    land_transfers(reference, 4, '{0, 3, clear + late, clear + late + 2}, '{1'b1, 1'b1, 1'b1, 1'b0},
                   '{CTRL, BASE_DELAY, CTRL, STATUS}, '{UPDATE, written, UPDATE, 32'h0}, values, errors);
    accepted = late > 0;
    note($sformatf("UPDATE written again at edge C + %0d of the first, STATUS %h after it", late, values[3][2:0]));
    if (errors[0] || errors[1] || errors[2])
      fail($sformatf("UPDATE, BASE_DELAY and UPDATE at edge C + %0d: pslverr %b %b %b", late, errors[0], errors[1],
                     errors[2]));
    if (values[3][2] !== accepted)
      fail($sformatf("STATUS reads %h after UPDATE written again at edge C + %0d of the first, expected UPDATE %s",
                     values[3], late, pending_word(accepted)));
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    active_base = accepted ? written : carried;
    start_acquisition(0);
    if (dly_value !== 24'(int'(active_base) - ACQ_LEAD))
      fail($sformatf("acquisition request %0d after UPDATE written again at edge C + %0d of the first, expected %0d",
                     dly_value, late, int'(active_base) - ACQ_LEAD));
    abort_to_idle();
  endtask

  // Land a second START at edge C + late after the first and count the
  // acquisition requests.
  task automatic start_at_clear(inout longint reference, input int clear, input int late);
    logic [31:0] values [];
    bit errors [];
    int requests_before;
    longint stop;
    bit accepted;

    accepted = late > 0;
    requests_before = requests;
    reference = next_phase(reference);
    expect_acquisition();
    fork
      land_transfers(reference, 3, '{0, clear + late, clear + late + 2}, '{1'b1, 1'b1, 1'b0}, '{CTRL, CTRL, STATUS},
                     '{START, START, 32'h0}, values, errors);
      begin
        stop = cycle + 2000;
        while (requests == requests_before && cycle < stop)
          @(negedge clk);
        if (accepted)
          expect_acquisition();
      end
    join
    note($sformatf("START written again at edge C + %0d of the first, STATUS %h after it", late, values[2][2:0]));
    if (errors[0] || errors[1])
      fail($sformatf("START and START at edge C + %0d: pslverr %b %b", late, errors[0], errors[1]));
    if (values[2][0] !== accepted)
      fail($sformatf("STATUS reads %h after START written again at edge C + %0d of the first, expected START %s",
                     values[2], late, pending_word(accepted)));
    wait_cycles(600);
    if (requests - requests_before != (accepted ? 2 : 1))
      fail($sformatf("%0d acquisition requests after START written again at edge C + %0d of the first, expected %0d",
                     requests - requests_before, late, accepted ? 2 : 1));
    acq_pending = 1'b0;
    abort_to_idle();
  endtask

  task automatic pending_edge_cases();
    longint reference;
    int clear;

    @(negedge pclk);
    reference = pclk_edges;
    find_clear(UPDATE, 2, reference, clear);
    if (clear >= 0) begin
      update_at_clear(reference, clear, 0);
      update_at_clear(reference, clear, 1);
    end
    find_clear(START, 0, reference, clear);
    if (clear >= 0) begin
      start_at_clear(reference, clear, 0);
      start_at_clear(reference, clear, 1);
    end
  endtask

  task automatic bound_cases(string test_name);
    case (test_name)
      "walk_earlier": scan_command_cases();
      "walk_later": walk_clear_cases();
      "walk_upper": begin
        start_in_request();
        start_behind_abort();
        start_behind_update(1'b0);
        start_behind_update(1'b1);
      end
      "resets": pending_edge_cases();
      default: ;
    endcase
  endtask
