// Walk and decision cases

  localparam real PCLK_NS = 20.0;
  localparam int REQUEST_DELAY = 3;
  localparam int WALK_STEP_SAMPLE = WALK_INTERVAL + N_TAPS + 1;

  // command timing at the ports
  realtime ctrl_write_time;
  realtime pclk_edge_time;
  longint request_cycle;
  longint command_offset;
  bit command_calibrated = 1'b0;

  always @(posedge pclk) begin
    pclk_edge_time = $realtime;
    if (presetn && psel && penable && pwrite && pready === 1'b1 && paddr == CTRL)
      ctrl_write_time = $realtime;
  end

  always @(posedge clk)
    if (rst_n && dly_valid === 1'b1)
      request_cycle = cycle;

  function automatic longint clk_edge_after(realtime when);
    return longint'($ceil((when - period_ns / 2.0) / period_ns));
  endfunction

  // The clk side takes a command a fixed number of clk edges after the pclk
  // edge that follows the write. The request of a START follows the cycle in
  // which it is taken by 3 cycles, as the final request follows the sample
  // that starts it (Cycle schedule), so each START gives that number.
  function automatic void calibrate_command(string what);
    longint offset;

    offset = request_cycle - REQUEST_DELAY - clk_edge_after(ctrl_write_time + PCLK_NS);
    note($sformatf("%s: taken in cycle %0d, %0d clk edges after the pclk edge that follows its write", what,
                   request_cycle - REQUEST_DELAY, offset));
    if (command_calibrated && offset != command_offset)
      fail($sformatf("%s taken %0d clk edges after the pclk edge that follows its write, %0d before", what, offset,
                     command_offset));
    command_offset = offset;
    command_calibrated = 1'b1;
  endfunction

  function automatic longint predicted_take(realtime write_time);
    return clk_edge_after(write_time + PCLK_NS) + command_offset;
  endfunction

  // Find the pclk edge from which a command task must start so that the
  // command is taken in a cycle from earliest to latest, or give -1. A
  // transfer requested at a pclk edge completes three edges later, and START
  // first clears IRQ_STATUS when the block does not track.
  function automatic longint aim_command(longint earliest, longint latest, int transfers, output realtime start_edge);
    longint take;

    start_edge = pclk_edge_time + PCLK_NS;
    take = predicted_take(start_edge + transfers * 3 * PCLK_NS);
    while (take < earliest) begin
      start_edge += PCLK_NS;
      take = predicted_take(start_edge + transfers * 3 * PCLK_NS);
    end
    return take > latest ? -1 : take;
  endfunction

  task automatic wait_edge(realtime start_edge);
    while ($realtime < start_edge - 0.001)
      @(posedge pclk);
  endtask

  task automatic wait_line(int line);
    watch_line = line;
    watch_cycle = -1;
    while (watch_cycle < 0)
      @(posedge clk);
    watch_line = -1;
  endtask

  // Stretch the gap before the last fine sample of the running acquisition
  // with L 80 by up to two cycles, until a pclk edge lands a command task
  // of the given transfers in the decision cycle. Give t, the cycle and the
  // edge, or a cycle of -1.
  task automatic aim_decision_cycle(string what, int transfers, output longint t, output longint take,
                                    output realtime start_edge);
    longint stop;
    int last;
    int stretch;

    stop = cycle + 40000;
    while (request_number < 2 && cycle < stop)
      @(posedge clk);
    last = fine_first + ACQ_LEAD + 128 + 4 * DECIDE_SHORT_L - 1;
    wait_line(last - 2);
    take = -1;
    for (stretch = 0; stretch <= 2; stretch++) begin
      t = watch_cycle + 16 + stretch + DIFF_DELAY;
      take = aim_command(t + DECISION_CYCLE, t + DECISION_CYCLE, transfers, start_edge);
      if (take >= 0)
        break;
    end
    if (take < 0) begin
      fail($sformatf("bench: no pclk edge lands %s in the decision cycle", what));
      return;
    end
    rx_spacing = case_spacing + stretch;
    wait_line(last - 1);
    rx_spacing = case_spacing;
    wait_last_fine(DECIDE_SHORT_L, t);
    note($sformatf("gap before the last fine sample stretched by %0d cycles, %s aimed at t + %0d", stretch, what,
                   take - t));
  endtask

  // START, then ABORT, in the decision cycle
  // After run decide the block holds the results of the acquisition with L
  // 128 and its walk, FINAL_DELAY one below the Dfin of L 80 and f 3, not 2.
  // The last gap of the fine phase is stretched by up to two cycles so that
  // a pclk edge lands the command exactly in t + 162.
  task automatic start_in_decision_cycle();
    logic [31:0] previous_delay;
    logic [31:0] previous_fine;
    logic [31:0] previous_seed_i;
    logic [31:0] previous_seed_q;
    logic [31:0] previous_freq;
    longint t;
    longint take;
    realtime start_edge;
    int requests_before;

    read_register(FINAL_DELAY, previous_delay);
    read_register(FINE_RES, previous_fine);
    read_register(SEED_I, previous_seed_i);
    read_register(SEED_Q, previous_seed_q);
    read_register(FREQ, previous_freq);
    note($sformatf("before the decision-cycle START: FINAL_DELAY %0d, f %0d, SEED_I %h, SEED_Q %h, FREQ %0d",
                   previous_delay[23:0], previous_fine[10:8], previous_seed_i, previous_seed_q, previous_freq));

    // acquire with L 80 and calibrate the crossing on its START
    load_case("decide");
    if (int'(previous_delay[23:0]) == short_dfin || int'(previous_fine[10:8]) == short_f)
      fail("bench: the previous FINAL_DELAY or f equals the new one, so the decision-cycle case shows nothing");
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    case_acq_len = {16'(DECIDE_SHORT_L), 16'd1};
    configure();
    start_acquisition(0);
    calibrate_command("START from IDLE");

    aim_decision_cycle("START", 2, t, take, start_edge);
    if (take < 0) begin
      abort_to_idle();
      return;
    end

    // send START from the chosen edge and see where it was taken
    requests_before = requests;
    wait_edge(start_edge);
    start_acquisition(0);
    calibrate_command("START in DECIDE");
    note($sformatf("START taken at t + %0d, %0d cycles after the last fine sample", request_cycle - REQUEST_DELAY - t,
                   request_cycle - REQUEST_DELAY - t + DIFF_DELAY));
    if (request_cycle - REQUEST_DELAY != t + DECISION_CYCLE)
      fail($sformatf("START taken at t + %0d, not in the decision cycle t + %0d", request_cycle - REQUEST_DELAY - t,
                     DECISION_CYCLE));

    // check what the stopped DECIDE leaves once its seed and request are due
    wait_until(t + FINAL_REQUEST + 150);
    expect_register(FINAL_DELAY, 32'h00FFFFFF, previous_delay, "FINAL_DELAY after START in the decision cycle");
    expect_register(FINE_RES, 32'h00000700, previous_fine, "FINE_RES f after START in the decision cycle");
    expect_register(SEED_I, 32'hFFFFFFFF, previous_seed_i, "SEED_I after START in the decision cycle");
    expect_register(SEED_Q, 32'hFFFFFFFF, previous_seed_q, "SEED_Q after START in the decision cycle");
    expect_register(FREQ, 32'hFFFFFFFF, previous_freq, "FREQ after START in the decision cycle");
    if (requests != requests_before + 1)
      fail($sformatf("%0d requests after START in the decision cycle, expected %0d", requests - requests_before,
                     1));

    // The acquisition of that START has the same L, and ABORT meets its
    // decision cycle. The registers still hold the values from before both.
    aim_decision_cycle("ABORT", 1, t, take, start_edge);
    if (take < 0) begin
      abort_to_idle();
      return;
    end
    requests_before = requests;
    wait_edge(start_edge);
    abort_to_idle();
    take = predicted_take(ctrl_write_time);
    note($sformatf("ABORT taken at t + %0d by the count of the STARTs", take - t));
    if (take != t + DECISION_CYCLE)
      fail($sformatf("ABORT taken at t + %0d, not in the decision cycle t + %0d", take - t, DECISION_CYCLE));
    wait_until(t + FINAL_REQUEST + 150);
    expect_register(CORE_STATE, 32'hFF, IDLE, "CORE_STATE after ABORT in the decision cycle");
    expect_register(FINAL_DELAY, 32'h00FFFFFF, previous_delay, "FINAL_DELAY after ABORT in the decision cycle");
    expect_register(FINE_RES, 32'h00000700, previous_fine, "FINE_RES f after ABORT in the decision cycle");
    expect_register(SEED_I, 32'hFFFFFFFF, previous_seed_i, "SEED_I after ABORT in the decision cycle");
    expect_register(SEED_Q, 32'hFFFFFFFF, previous_seed_q, "SEED_Q after ABORT in the decision cycle");
    expect_register(FREQ, 32'hFFFFFFFF, previous_freq, "FREQ after ABORT in the decision cycle");
    if (requests != requests_before)
      fail($sformatf("%0d requests after ABORT in the decision cycle, expected none", requests - requests_before));
  endtask

  // FINAL_DELAY and f after error 2
  // The acquisition before no_echo tracked, so the canceller model holds its
  // FINAL_DELAY and the f that its handover used.
  task automatic results_after_error();
    logic [31:0] data;
    int expected_delay;
    int expected_f;
    int tau0;

    expected_delay = model_dfin;
    expected_f = seed_f[model_segment % SEGMENTS];
    read_register(FINE_RES, data);
    tau0 = int'(data[6:0]);
    note($sformatf("after error 2: FINE_RES tau0 %0d f %0d, previous tracking with FINAL_DELAY %0d f %0d", tau0,
                   data[10:8], expected_delay, expected_f));
    if (int'(data[10:8]) != expected_f)
      fail($sformatf("FINE_RES f %0d after error 2, expected the previous %0d", data[10:8], expected_f));
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(expected_delay), "FINAL_DELAY after error 2");
  endtask

  // START or ABORT before a walk step's move
  // walk_entry takes a later step at p = 525 in its first tracking. The echo
  // then moves one more sample later, and the command meets the later step
  // that the model decides for p = 1037. The echo of decide lies two
  // samples early from the final request, so that case takes an earlier
  // step at p = 525 and the model decides another one for p = 1037. The
  // buffer is never capped here: after ABORT the skid buffer still holds
  // the two samples that the earlier step would take, and the request of
  // START empties it, so the step would be short. With a step taken before it,
  // FINAL_DELAY differs from the acquired Dfin, which the delay adder gives
  // outside TRACK. The samples p - 2 and p - 1 come 16 cycles apart, so that
  // the model has decided the step before the command task starts and puts
  // p - 1 into the free window. The command is aimed from cycle R + 4 to
  // R + 6, R being the rx_valid of p - 1, after the acceptance of p - 1
  // (R + 1) and before the taps move at the end of R + 9.
  task automatic command_before_walk_move(logic [31:0] command, int direction = 1);
    string what;
    string side;
    int taken;
    longint rx_cycle;
    longint take;
    realtime start_edge;
    int step_sample;
    int step_j;
    int dfin;
    logic [31:0] walk;

    what = command == START ? "START" : "ABORT";
    side = direction > 0 ? "later" : "earlier";
    wait_tracking(WALK_STEP_SAMPLE + 8, case_nrx * rx_spacing);
    taken = direction > 0 ? walk_later : walk_earlier;
    if (taken != 1)
      fail($sformatf("bench: %0d %s steps in the model after m = %0d, expected 1", taken, side, WALK_STEP_SAMPLE));
    if (direction > 0)
      move_echo_later(file_next + 2);

    step_sample = WALK_STEP_SAMPLE + WALK_INTERVAL;
    step_j = step_sample - 1 + HANDOVER_LEAD;
    wait_tracking(step_sample - 40, case_nrx * rx_spacing);
    while (handover_j < step_j - 1)
      @(posedge clk);
    rx_spacing = 2 * case_spacing;
    while (handover_j < step_j)
      @(posedge clk);
    rx_spacing = case_spacing;
    rx_cycle = accept_cycle[(step_j - 1) % RING] + 2 * case_spacing;
    take = aim_command(rx_cycle + 4, rx_cycle + 6, 1, start_edge);
    if (take < 0) begin
      fail($sformatf("bench: no pclk edge lands %s between sample p - 1 and the move", what));
      return;
    end

    wait_edge(start_edge);
    if (command == START) begin
      start_acquisition(0);
      calibrate_command("START in tracking");
      take = request_cycle - REQUEST_DELAY;
    end else begin
      // ABORT makes no request, so its cycle comes from the count of the STARTs
      abort_to_idle();
      take = predicted_take(ctrl_write_time);
    end
    rx_cycle = accept_cycle[step_j % RING];
    note($sformatf("%s taken in cycle R + %0d, R the rx_valid of sample p - 1 = %0d of the %s step", what,
                   take - rx_cycle, step_sample - 1, side));
    if (take < rx_cycle + 4 || take > rx_cycle + 6)
      fail($sformatf("%s taken in cycle R + %0d, aimed from R + 4 to R + 6", what, take - rx_cycle));
    if (walk_due != step_sample || walk_direction != direction)
      fail($sformatf("bench: the model decided no %s step for m = %0d", side, step_sample));

    // the step is dropped: FINAL_DELAY and WALK as before the decision
    wait_cycles(400);
    dfin = model_dfin;
    walk = {14'd0, walk_short, walk_limit, 8'(walk_earlier), 8'(walk_later)};
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(dfin), $sformatf("FINAL_DELAY after %s before the move%s", what,
                    direction > 0 ? "" : " of an earlier step"));
    expect_register(WALK, 32'hFFFFFFFF, walk, $sformatf("WALK after %s before the move%s", what,
                    direction > 0 ? "" : " of an earlier step"));
    walk_due = -1;
  endtask

  // WALK_ENABLE as the canceller model sees it. Within segment
  // walk_gate_segment it is clear from tracking sample walk_clear_from up to
  // walk_set_from, and a scan decides only if it was set at all of its tap
  // reads. Other segments keep the WALK_ENABLE of their final request.
  int walk_gate_segment = -1;
  int walk_clear_from;
  int walk_set_from;
  bit walk_scan_whole;

  function automatic bit walk_scan_read(int m);
    bit enabled;

    enabled = model_segment != walk_gate_segment || m < walk_clear_from || m >= walk_set_from;
    if (m % WALK_INTERVAL == 0)
      walk_scan_whole = enabled;
    else
      walk_scan_whole = walk_scan_whole && enabled;
    return walk_scan_whole;
  endfunction

  // Hold the received stream after tracking sample m, load CANCEL_CFG with
  // UPDATE while no sample arrives, and send sample m + 1 once it is taken.
  int walk_hold_after = -1;

  always @(posedge clk)
    if (walk_hold_after >= 0 && handover_active && handover_j > HANDOVER_LEAD + walk_hold_after) begin
      rx_on = 1'b0;
      walk_hold_after = -1;
    end

  task automatic walk_enable_after(int m, logic [31:0] cancel);
    walk_hold_after = m;
    wait_tracking(m + 1, 4 * WALK_INTERVAL * rx_spacing);
    wait_cycles(2);
    if (rx_on)
      fail($sformatf("bench: the stream did not stop after tracking sample %0d", m));
    write_register(CANCEL_CFG, cancel);
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE of WALK_ENABLE");
    active_cancel = cancel;
    wait_cycles(16);
    note($sformatf("WALK_ENABLE %0d from tracking sample %0d", cancel[25], m + 1));
    rx_on = 1'b1;
  endtask

  // A walk scan that WALK_ENABLE cuts while the echo moves
  // walk_entry takes its later step at p = 525, and the echo then moves one
  // more sample later, as for the command before a step's move, where the
  // scan at m = 1024 decides a later step. Here WALK_ENABLE is cleared
  // before that scan and set again after its tap 5, so the scan makes no
  // decision and the window stays where the first step left it. Taps 6 to
  // 11, read after the set, carry the moved echo, and so did the sums of
  // the scan at m = 512. The case ends before the scan at m = 1536.
  localparam int CUT_CLEAR_AFTER = WALK_INTERVAL + 88;
  localparam int CUT_SET_AFTER = 2 * WALK_INTERVAL + 5;
  localparam int CUT_END = 2 * WALK_INTERVAL + 96;
  localparam logic [31:0] WALK_ENABLE_FIELD = 32'h02000000;

  task automatic walk_scan_cut();
    logic [31:0] cancel;

    load_case("walk_entry");
    case_name = "walk_scan_cut";
    case_nrx = 4200;
    case_ntx = case_nrx;
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    cancel = case_cancel;
    configure();
    start_acquisition(0);
    wait_tracking(WALK_STEP_SAMPLE + 8, case_nrx * rx_spacing);
    if (walk_later != 1)
      fail($sformatf("bench: %0d later steps in the model after m = %0d, expected 1", walk_later, WALK_STEP_SAMPLE));
    move_echo_later(file_next + 2);

    // cut the scan at m = 1024
    walk_gate_segment = segment;
    walk_clear_from = CUT_CLEAR_AFTER + 1;
    walk_set_from = CUT_SET_AFTER + 1;
    walk_enable_after(CUT_CLEAR_AFTER, cancel & ~WALK_ENABLE_FIELD);
    walk_enable_after(CUT_SET_AFTER, cancel);

    // end the stream before the next scan and compare the walk with the model
    wait_tracking(CUT_END, case_nrx * rx_spacing);
    if (walk_due >= 0 || walked_total != 1)
      fail($sformatf("bench: the model has %0d steps and a decision for m = %0d after the cut scan", walked_total,
                     walk_due));
    note($sformatf("walk_scan_cut: model energies of taps 4 to 7 %0d %0d %0d %0d, last read by the scan at m = 512",
                   walk_energy[4], walk_energy[5], walk_energy[6], walk_energy[7]));
    case_nrx = file_next + 8;
    finish_stream();
    check_decisions();
    abort_to_idle();
    walk_gate_segment = -1;
  endtask

  task automatic step_cases(string test_name);
    case (test_name)
      "decide": start_in_decision_cycle();
      "errors": results_after_error();
      "walk_later": begin
        // lengthen the case to the second walk decision
        load_case("walk_entry");
        case_nrx = 4200;
        case_ntx = case_nrx;
        rep_latency = case_latency;
        rx_spacing = case_spacing;
        configure();
        start_acquisition(0);
        calibrate_command("START from IDLE");
        command_before_walk_move(START);
        command_before_walk_move(ABORT);

        // the same before the move of an earlier step
        load_case("decide");
        case_nrx = 4200;
        case_ntx = case_nrx;
        rep_latency = case_latency;
        rx_spacing = case_spacing;
        configure();
        start_acquisition(0);
        command_before_walk_move(START, -1);
        command_before_walk_move(ABORT, -1);

        walk_scan_cut();
      end
      default: ;
    endcase
  endtask
