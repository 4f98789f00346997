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

  // START in the decision cycle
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
    longint stop;
    realtime start_edge;
    int last;
    int stretch;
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

    // stretch the gap before the last fine sample until a pclk edge fits
    stop = cycle + 40000;
    while (request_number < 2 && cycle < stop)
      @(posedge clk);
    last = fine_first + ACQ_LEAD + 128 + 4 * DECIDE_SHORT_L - 1;
    wait_line(last - 2);
    take = -1;
    for (stretch = 0; stretch <= 2; stretch++) begin
      t = watch_cycle + 16 + stretch + DIFF_DELAY;
      take = aim_command(t + DECISION_CYCLE, t + DECISION_CYCLE, 2, start_edge);
      if (take >= 0)
        break;
    end
    if (take < 0) begin
      fail("bench: no pclk edge lands START in the decision cycle");
      abort_to_idle();
      return;
    end
    rx_spacing = case_spacing + stretch;
    wait_line(last - 1);
    rx_spacing = case_spacing;
    wait_last_fine(DECIDE_SHORT_L, t);
    note($sformatf("gap before the last fine sample stretched by %0d cycles, START aimed at t + %0d", stretch,
                   take - t));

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
    abort_to_idle();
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
  // that the model decides for p = 1037. With a step taken before it,
  // FINAL_DELAY differs from the acquired Dfin, which the delay adder gives
  // outside TRACK. The samples p - 2 and p - 1 come 16 cycles apart, so that
  // the model has decided the step before the command task starts and puts
  // p - 1 into the free window. The command is aimed from cycle R + 4 to
  // R + 6, R being the rx_valid of p - 1, after the acceptance of p - 1
  // (R + 1) and before the taps move at the end of R + 9.
  task automatic command_before_walk_move(logic [31:0] command);
    string what;
    longint rx_cycle;
    longint take;
    realtime start_edge;
    int step_sample;
    int step_j;
    int dfin;
    logic [31:0] walk;

    what = command == START ? "START" : "ABORT";
    wait_tracking(WALK_STEP_SAMPLE + 8, case_nrx * rx_spacing);
    if (walk_later != 1)
      fail($sformatf("bench: %0d later steps in the model after m = %0d, expected 1", walk_later,
                     WALK_STEP_SAMPLE));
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
    note($sformatf("%s taken in cycle R + %0d, R the rx_valid of sample p - 1 = %0d", what, take - rx_cycle,
                   step_sample - 1));
    if (take < rx_cycle + 4 || take > rx_cycle + 6)
      fail($sformatf("%s taken in cycle R + %0d, aimed from R + 4 to R + 6", what, take - rx_cycle));
    if (walk_due != step_sample || walk_direction != 1)
      fail($sformatf("bench: the model decided no later step for m = %0d", step_sample));

    // the step is dropped: FINAL_DELAY and WALK as before the decision
    wait_cycles(400);
    dfin = model_dfin;
    walk = {14'd0, walk_short, walk_limit, 8'(walk_earlier), 8'(walk_later)};
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(dfin), $sformatf("FINAL_DELAY after %s before the move", what));
    expect_register(WALK, 32'hFFFFFFFF, walk, $sformatf("WALK after %s before the move", what));
    walk_due = -1;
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
      end
      default: ;
    endcase
  endtask
