// Handover and coarse-search cases

  localparam int STARVED_HANDOVERS = 4;
  localparam int STARVED_FINE_L = 80;
  localparam int STARVED_TRACKING = 300;
  localparam int COARSE_START_K = 16;
  localparam int COARSE_UPDATE_K = 4;
  localparam int COARSE_ECHO_BIN = 150;
  localparam int COARSE_FRAMES = 320;
  localparam int STARVED_LINES = 4600;

  // fills that each starved handover gets, the first one sample short
  int starve_caps [STARVED_HANDOVERS] = '{N_TAPS + 1, 1, 7, N_TAPS + 1};
  bit starve_armed = 1'b0;
  int starve_index = 0;
  int starve_seen_requests = 0;
  int starve_previous_j = 0;

  // coarse features of both streams and the expected results
  longint coarse_rx_i [COARSE_FRAMES];
  longint coarse_rx_q [COARSE_FRAMES];
  longint coarse_tx_i [COARSE_FRAMES];
  longint coarse_tx_q [COARSE_FRAMES];
  int coarse_bin;
  int coarse_peak;
  bit coarse_passed;
  bit coarse_saturated;

  // Give the starved handovers their fills. The request that follows each
  // starved fill meets a stopped buffer, so it holds no stale sample.
  always @(negedge clk) begin
    if (starve_armed && requests != starve_seen_requests) begin
      starve_seen_requests = requests;
      if (starve_index > 0 && starve_previous_j <= HANDOVER_LEAD)
        fail($sformatf("final request after sample j = %0d of starved handover %0d, before j = H was accepted",
                       starve_previous_j - 1, starve_index));
      if (starve_index < STARVED_HANDOVERS) begin
        rep_cap = starve_caps[starve_index];
        pass_from_j = HANDOVER_LEAD;
        stall_used = 1'b1;
        note($sformatf("handover %0d of the acquisition starved at %0d replica samples", starve_index + 1, rep_cap));
      end else begin
        starve_armed = 1'b0;
        note($sformatf("handover %0d of the acquisition with a free buffer", starve_index + 1));
      end
      starve_index++;
    end
    starve_previous_j = handover_j;
  end

  // Starve a repeated handover at the smallest and the largest buffer
  // latency. The buffer can present sample 0 in the cycle after the request
  // at the earliest, which is latency 1 of the delay buffer model, and in
  // the 16th cycle at the latest. An underflow in tracking starts each
  // handover, whose fill stops one short of N_TAPS + 2 and is released one
  // cycle after sample j = H is accepted. The next handover has a free
  // buffer at the same latency.
  localparam int LATENCY_SMALLEST = 1;
  localparam int LATENCY_LARGEST = 16;
  localparam int LATENCY_TRACKING = 40;

  int latency_stage = 0;
  int latency_seen_requests = 0;
  int latency_previous_j = 0;

  always @(negedge clk) begin
    if (latency_stage > 0 && requests != latency_seen_requests) begin
      latency_seen_requests = requests;
      if (latency_stage == 2 && latency_previous_j <= HANDOVER_LEAD)
        fail($sformatf("final request after sample j = %0d of the handover starved at latency %0d, before j = H",
                       latency_previous_j - 1, rep_latency));
      if (latency_stage == 1) begin
        rep_cap = N_TAPS + 1;
        pass_from_j = HANDOVER_LEAD;
        stall_used = 1'b1;
        note($sformatf("handover starved at %0d replica samples with buffer latency %0d", rep_cap, rep_latency));
      end else begin
        note($sformatf("handover with a free buffer at latency %0d", rep_latency));
      end
      latency_stage = latency_stage == 1 ? 2 : 0;
    end
    latency_previous_j = handover_j;
  end

  always @(posedge clk)
    if (latency_stage == 2 && rep_cap != NO_CAP && handover_active && handover_j > HANDOVER_LEAD &&
        cycle > accept_cycle[HANDOVER_LEAD]) begin
      rep_cap = NO_CAP;
      note("starved fill released after sample j = H");
    end

  task automatic starve_at_latency(int latency);
    logic [31:0] counts_before;
    logic [31:0] data;
    int handovers_before;
    int checked_before;
    longint stop;

    read_register(ERR_COUNTS, counts_before);
    handovers_before = handover_count;
    rep_latency = latency;

    // end the replica stream after the next transfer, so that tracking underflows
    free_window = 1'b1;
    stall_used = 1'b1;
    latency_seen_requests = requests;
    latency_stage = 1;
    @(negedge clk);
    rep_cap = replica.index + 1;
    stop = cycle + 4000;
    while (latency_stage != 0 && cycle < stop)
      @(posedge clk);
    if (latency_stage != 0)
      fail($sformatf("%0d of 2 final requests after the underflow at latency %0d", latency_stage - 1, latency));
    latency_stage = 0;

    // recovery with a free buffer
    checked_before = model_checked;
    wait_tracking(LATENCY_TRACKING, 20000);
    read_register(ERR_COUNTS, data);
    if (data !== counts_before + 32'h00020000)
      fail($sformatf("ERR_COUNTS %h after a starved handover at latency %0d, %h before", data, latency, counts_before));
    expect_register(CORE_STATE, 32'hFF, TRACK, $sformatf("CORE_STATE after a starved handover at latency %0d",
                    latency));
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(expect_dfin), $sformatf("FINAL_DELAY after latency %0d",
                    latency));
    if (handover_count != handovers_before + 1)
      fail($sformatf("%0d handovers measured at latency %0d, expected 1", handover_count - handovers_before, latency));
    wait_tracking(2 * LATENCY_TRACKING, 20000);
    if (model_checked - checked_before < LATENCY_TRACKING)
      fail($sformatf("%0d cancelled samples checked against the model at latency %0d", model_checked - checked_before,
                     latency));
  endtask

  // Land a W1C of IRQ_STATUS[0] in the pclk cycle in which a repeated
  // handover enters TRACK. Each trial starts 431 pclk cycles (1,000 clk
  // cycles, 125 samples) after the one before, with a presetn pulse that
  // restarts the status copy, and ends the replica stream 12 pclk cycles
  // later. The underflow, the handover and the event then fall on the same
  // cycles in every trial, so the first trial gives the edge of the event
  // and the next one aims at it.
  localparam int TRACK_TRIALS = 4;
  localparam int TRIGGER_EDGE = 12;
  localparam int TRIAL_EDGES = 80;
  localparam int TRIAL_SAMPLES = 125;

  task automatic tracking_w1c();
    longint first_edge;
    longint trial_edge;
    longint landing;
    longint rise;
    int offset;
    bit landed;
    string outcome;

    offset = -1;
    landed = 1'b0;
    @(negedge pclk);
    first_edge = pclk_edges + 2;
    for (int trial = 0; trial < TRACK_TRIALS && !landed; trial++) begin
      trial_edge = first_edge + PHASE_CYCLES * trial;
      while (pclk_edges < trial_edge - 8) begin
        repeat (2) @(negedge pclk);
        service();
      end
      wait (pclk_edges == trial_edge);
      #7.3;
      presetn = 1'b0;
      irq_events = 1'b0;
      #31.0;
      presetn = 1'b1;
      write_register(IRQ_ENABLE, 32'h1);

      // end the replica stream, so that tracking underflows
      wait (pclk_edges == trial_edge + TRIGGER_EDGE);
      @(negedge clk);
      free_window = 1'b1;
      stall_used = 1'b1;
      rep_cap = replica.index + 1;
      landing = -1;
      if (offset >= 0) begin
        wait_landing(trial_edge + offset);
        write_register(IRQ_STATUS, 32'h1);
        landing = irq_write_edge;
      end
      while (pclk_edges < trial_edge + TRIAL_EDGES) begin
        @(negedge pclk);
        service();
      end

      // find the first edge with irq high
      rise = -1;
      for (longint index = trial_edge + TRIGGER_EDGE; index <= pclk_edges && rise < 0; index++)
        if (irq_after[index % IRQ_RING])
          rise = index;
      outcome = w1c_outcome(landing, rise);
      note($sformatf("tracking trial %0d: stream ended after pclk edge %0d, W1C at %0d, irq high from %0d: %s", trial,
                     trial_edge + TRIGGER_EDGE, landing, rise, outcome));
      if (outcome == "event lost")
        fail($sformatf("tracking entry lost: W1C of IRQ_STATUS[0] at pclk edge %0d, irq never high", landing));
      landed = outcome == "write in the cycle of the event";
      if (landed) begin
        expect_register(IRQ_STATUS, 32'h7, 32'h1, "IRQ_STATUS after a W1C in the cycle of the tracking entry");
        @(negedge pclk);
        if (irq !== 1'b1)
          fail("irq low after a W1C in the cycle of the tracking entry");
      end else if (rise >= 0) begin
        offset = int'(rise - 1 - trial_edge);
      end
      write_register(IRQ_STATUS, 32'h7);
      if (outcome == "event lost")
        break;
    end
    if (!landed)
      fail("the W1C of IRQ_STATUS[0] never landed in the cycle of the tracking entry");

    // write back the configuration registers that presetn cleared
    write_register(ACQ_CFG, case_acq_cfg);
    write_register(ACQ_LEN, {16'(STARVED_FINE_L), 16'(COARSE_UPDATE_K)});
    write_register(BASE_DELAY, case_base);
    write_register(SHIFTS, case_shifts);
    write_register(CANCEL_CFG, case_cancel);
    write_register(IRQ_ENABLE, 32'h3);
  endtask

  // Write an echo 4 times the transmit stream at BASE + S bin into the
  // lines of the coarse search.
  function automatic void coarse_stream(int last_line);
    int delay;

    delay = int'(case_base[23:0]) + 2 ** (case_acq_cfg[2:0] + 1) * COARSE_ECHO_BIN;
    for (int line = 0; line <= last_line; line++) begin
      tx_mem[line] = {10'(synthetic_transmit(line, 0)), 10'(synthetic_transmit(line, 1))};
      if (line >= delay)
        rx_mem[line] = {12'(4 * synthetic_transmit(line - delay, 0)), 12'(4 * synthetic_transmit(line - delay, 1))};
      else
        rx_mem[line] = 24'h0;
    end
  endfunction

  // Compute the features of received samples from line first, or of
  // replica samples from line first of the transmit file.
  function automatic void coarse_features(bit replica_side, int first, int count, int frame, int fshift);
    longint sample [2];
    longint previous [2];
    longint product [2];
    longint mixed;
    longint integrator [2][3];
    longint comb [2][3];
    longint delayed [2][3];
    longint mean [2];
    longint value;
    logic [23:0] word;
    int frame_index;

    for (int component = 0; component < 2; component++) begin
      previous[component] = 0;
      mean[component] = 0;
      for (int stage = 0; stage < 3; stage++) begin
        integrator[component][stage] = 0;
        delayed[component][stage] = 0;
      end
    end
    for (int n = 0; n < count; n++) begin
      if (replica_side) begin
        word = {4'h0, transmit(first + n)};
        sample[0] = 4 * longint'($signed(word[19:10]));
        sample[1] = 4 * longint'($signed(word[9:0]));
      end else begin
        word = rx_mem[first + n];
        sample[0] = longint'($signed(word[23:12]));
        sample[1] = longint'($signed(word[11:0]));
      end

      // lag product, mixed by (-1)^n, into the CIC
      product[0] = sample[0] * previous[0] + sample[1] * previous[1];
      product[1] = sample[1] * previous[0] - sample[0] * previous[1];
      previous[0] = sample[0];
      previous[1] = sample[1];
      for (int component = 0; component < 2; component++) begin
        mixed = saturate(product[component] >>> 8, 16);
        if (n % 2 == 1)
          mixed = -mixed;
        integrator[component][0] = wrap(integrator[component][0] + mixed, 36);
        integrator[component][1] = wrap(integrator[component][1] + integrator[component][0], 36);
        integrator[component][2] = wrap(integrator[component][2] + integrator[component][1], 36);
      end
      if (n % frame != frame - 1)
        continue;

      // combs, mean removal and rounding at the frame end
      frame_index = n / frame;
      for (int component = 0; component < 2; component++) begin
        value = integrator[component][2];
        for (int stage = 0; stage < 3; stage++) begin
          comb[component][stage] = wrap(value - delayed[component][stage], 36);
          delayed[component][stage] = value;
          value = comb[component][stage];
        end
        value = wrap(value - (mean[component] >>> 5), 36);
        mean[component] = wrap(mean[component] + value, 41);
        if (fshift > 0)
          value = (value + (longint'(1) <<< (fshift - 1))) >>> fshift;
        value = saturate(value, 8);
        if (replica_side && component == 0)
          coarse_tx_i[frame_index] = value;
        else if (replica_side)
          coarse_tx_q[frame_index] = value;
        else if (component == 0)
          coarse_rx_i[frame_index] = value;
        else
          coarse_rx_q[frame_index] = value;
      end
    end
  endfunction

  // Compute the coarse search of K frames from the features: lane products
  // with each lane's dither, the lane maxima and the threshold.
  function automatic void coarse_expectation(int k_frames, int frame_log2, int pshift, int threshold);
    longint sum_i [];
    longint sum_q [];
    longint total_i;
    longint total_q;
    longint product_i;
    longint product_q;
    longint mask;
    longint total;
    longint lane_peak;
    longint size;
    logic [31:0] lfsr [4];
    int sweep;
    int bin_count;
    int lane_bin;
    int k;
    int history;
    int b;

    sweep = 8 * (2 ** (frame_log2 + 1));
    bin_count = lanes * sweep;
    sum_i = new[bin_count];
    sum_q = new[bin_count];
    mask = (longint'(1) <<< pshift) - 1;
    coarse_saturated = 1'b0;
    for (int lane = 0; lane < lanes; lane++)
      lfsr[lane] = 32'h1D872B41 + lane;
    for (int a = 0; a < k_frames; a++) begin
      k = bin_count - 1 + a;
      for (int lane = 0; lane < lanes; lane++) begin
        for (int c = 0; c < sweep; c++) begin
          b = sweep * lane + c;
          history = k - b;
          product_i = coarse_rx_i[k] * coarse_tx_i[history] + coarse_rx_q[k] * coarse_tx_q[history];
          product_q = coarse_rx_q[k] * coarse_tx_i[history] - coarse_rx_i[k] * coarse_tx_q[history];
          product_i = (product_i + (longint'(lfsr[lane][15:0]) & mask)) >>> pshift;
          product_q = (product_q + (longint'(lfsr[lane][31:16]) & mask)) >>> pshift;
          lfsr[lane] = lfsr_step(lfsr[lane]);
          total_i = a == 0 ? product_i : sum_i[b] + product_i;
          total_q = a == 0 ? product_q : sum_q[b] + product_q;
          sum_i[b] = saturate(total_i, 16);
          sum_q[b] = saturate(total_q, 16);
          if (sum_i[b] != total_i || sum_q[b] != total_q)
            coarse_saturated = 1'b1;
        end
      end
    end

    // first bin on a tie within a lane, lowest lane on a tie between lanes
    coarse_peak = -1;
    total = 0;
    for (int lane = 0; lane < lanes; lane++) begin
      lane_peak = -1;
      lane_bin = 0;
      for (int c = 0; c < sweep; c++) begin
        size = magnitude(sum_i[sweep * lane + c], sum_q[sweep * lane + c]);
        total += size;
        if (size > lane_peak) begin
          lane_peak = size;
          lane_bin = sweep * lane + c;
        end
      end
      if (lane_peak > coarse_peak) begin
        coarse_peak = int'(lane_peak);
        coarse_bin = lane_bin;
      end
    end
    coarse_passed = 16 * longint'(coarse_peak) >= threshold * (total >>> (frame_log2 + 6));
    note($sformatf("coarse search of K = %0d modelled: bin %0d peak %0d, sum %0d, passed %0d, saturated %0d",
                   k_frames, coarse_bin, coarse_peak, total, coarse_passed, coarse_saturated));
  endfunction

  // Model the coarse search of an acquisition that starts from sample
  // ACQ_START with K frames.
  task automatic model_coarse(int k_frames, output int bin, output int peak);
    int frame_log2;
    int frame;
    int count;
    int replica_first;

    frame_log2 = int'(case_acq_cfg[2:0]);
    frame = 2 ** (frame_log2 + 1);
    count = (32 * frame - 1 + k_frames) * frame;
    replica_first = ACQ_START - (int'(case_base[23:0]) - ACQ_LEAD) + case_tx_origin;
    coarse_features(1'b0, ACQ_START + ACQ_LEAD, count, frame, int'(case_shifts[12:8]));
    coarse_features(1'b1, replica_first, count, frame, int'(case_shifts[20:16]));
    coarse_expectation(k_frames, frame_log2, int'(case_acq_cfg[7:4]), int'(case_acq_cfg[23:16]));
    if (!coarse_passed || coarse_saturated)
      fail($sformatf("bench: the coarse search of K = %0d does not decide", k_frames));
    bin = coarse_bin;
    peak = coarse_peak;
  endtask

  task automatic wait_fine_request(output int samples);
    longint stop;

    stop = cycle + 60000;
    while (request_number < 2 && cycle < stop)
      wait_cycles(16);
    samples = fine_first - acq_first;
    if (request_number < 2)
      fail("no fine request");
    else
      note($sformatf("fine request %0d received samples after the acquisition request", samples));
  endtask

  // An acquisition whose K is changed by an UPDATE in FILL, with a handover
  // that is starved four times in a row from its first fill, then one with
  // the new K up to its fine request.
  task automatic starved_handover();
    logic [31:0] data;
    logic [31:0] counts_before;
    int bin_start;
    int peak_start;
    int bin_update;
    int peak_update;
    int fine_base;
    int samples_start;
    int samples_update;
    int checked_before;
    int handovers_before;
    int last_line;
    int frame;
    bit counts_checked;
    int state_reads;
    int aim_line;
    longint line_cycle;
    longint fine_delay;
    longint stop;

    // build the case on the echo of lane_dither, with a coarse stream
    load_case("lane_dither");
    case_name = "starved_handover";
    case_acq_cfg = {8'd24, 8'd48, 4'd0, 4'd8, 4'd5, 4'd2};
    case_shifts = 32'h000A0A33;
    synthetic_length = STARVED_FINE_L;
    case_nrx = STARVED_LINES;
    case_ntx = case_nrx;
    case_acq_len = {16'(STARVED_FINE_L), 16'(COARSE_START_K)};
    frame = 2 ** (case_acq_cfg[2:0] + 1);
    last_line = ACQ_START + ACQ_LEAD + (32 * frame + COARSE_START_K) * frame;
    coarse_stream(last_line);
    model_coarse(COARSE_UPDATE_K, bin_update, peak_update);
    model_coarse(COARSE_START_K, bin_start, peak_start);
    if (bin_start == bin_update || peak_start == peak_update)
      fail("bench: K does not change the coarse result");
    expect_bin = bin_start;
    expect_coarse_peak = peak_start;
    fine_base = int'(case_base[23:0]) + frame * expect_bin - FINE_BACKOFF;
    fine_expectation(synthetic_length, int'(case_shifts[3:0]), int'(case_shifts[7:4]), int'(case_acq_cfg[11:8]),
                     int'(case_acq_cfg[31:24]), fine_base);
    seed_expectation(synthetic_length, expect_dfin + int'(case_cancel[4:0]) - fine_base, int'(case_cancel[4:0]));
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    counts_checked = check_counts;
    check_counts = 1'b0;
    configure();
    read_register(ERR_COUNTS, counts_before);

    // UPDATE of K while the history fills
    write_register(IRQ_STATUS, 32'h7);
    start_acquisition(0);
    wait_cycles(2000);
    write_register(ACQ_LEN, {16'(STARVED_FINE_L), 16'(COARSE_UPDATE_K)});
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE of K");
    expect_register(CORE_STATE, 32'hF, 32'h1, "CORE_STATE after the UPDATE of K");
    note($sformatf("K %0d loaded by UPDATE in FILL", COARSE_UPDATE_K));

    // coarse result and stage length of the K of START
    wait_fine_request(samples_start);
    expect_register(COARSE_RES, 32'h1FFFF7FF, {3'b0, 17'(peak_start), 1'b0, 11'(bin_start)},
                    "COARSE_RES of the K of START");

    // starve the first handover and three repeated ones
    starve_index = 0;
    starve_seen_requests = requests;
    starve_armed = 1'b1;
    checked_before = model_checked;
    handovers_before = handover_count;
    stop = cycle + 40000;
    while (request_number < 3 && cycle < stop)
      wait_cycles(16);

    // The register copy can be 28 cycles old, so start reading once it
    // shows HANDOVER.
    wait_cycles(32);
    state_reads = 0;
    while (starve_index <= STARVED_HANDOVERS && cycle < stop) begin
      read_register(CORE_STATE, data);
      state_reads++;
      if (data[3:0] != 4'd5 && !(starve_index > STARVED_HANDOVERS && data[3:0] == 4'(TRACK))) begin
        fail($sformatf("CORE_STATE reads state %0d error %0d in starved handover %0d, expected 5", data[3:0],
                       data[7:4], starve_index));
        break;
      end
    end
    starve_armed = 1'b0;
    note($sformatf("%0d CORE_STATE reads during the starved handovers", state_reads));
    if (state_reads < STARVED_HANDOVERS)
      fail($sformatf("only %0d CORE_STATE reads during the starved handovers", state_reads));
    if (starve_index <= STARVED_HANDOVERS)
      fail($sformatf("%0d of %0d final requests after the starved handovers", starve_index, STARVED_HANDOVERS + 1));

    // recovery
    wait_tracking(16, 20000);
    read_register(ERR_COUNTS, data);
    note($sformatf("after the starved handovers: UNDERFLOWS %0d, RX_DROPS %0d", data[31:16], data[15:0]));
    if (data !== counts_before + {16'(STARVED_HANDOVERS), 16'h0})
      fail($sformatf("ERR_COUNTS %h after %0d starved handovers, %h before", data, STARVED_HANDOVERS,
                     counts_before));
    expect_register(CORE_STATE, 32'hFF, TRACK, "CORE_STATE after the starved handovers");
    expect_register(IRQ_STATUS, 32'h2, 32'h0, "IRQ_STATUS error after the starved handovers");
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(expect_dfin), "FINAL_DELAY after the starved handovers");
    expect_register(WALK, 32'hFFFFFFFF, 32'h0, "WALK after the starved handovers");
    if (case_nrx > file_next + STARVED_TRACKING)
      case_nrx = file_next + STARVED_TRACKING;
    finish_stream();
    if (handover_count != handovers_before + 1)
      fail($sformatf("%0d handovers measured after the starved ones, expected 1", handover_count - handovers_before));
    if (model_checked - checked_before < STARVED_TRACKING)
      fail($sformatf("%0d cancelled samples checked against the model after the starved handovers",
                     model_checked - checked_before));

    // starve a repeated handover at both ends of the buffer latency
    case_nrx = file_next + 4 * LATENCY_TRACKING + 200;
    starve_at_latency(LATENCY_SMALLEST);
    starve_at_latency(LATENCY_LARGEST);
    handover_boundaries();
    rep_latency = case_latency;
    finish_stream();
    check_decisions();

    // W1C in the cycle of a tracking entry, in repeated handovers
    case_nrx = file_next + (TRACK_TRIALS + 1) * TRIAL_SAMPLES;
    tracking_w1c();
    case_nrx = file_next;
    drain();
    abort_to_idle();

    // the next START takes the K of the UPDATE
    last_line = ACQ_START + ACQ_LEAD + (32 * frame + COARSE_UPDATE_K) * frame;
    coarse_stream(last_line);
    active_acq_len = {16'(STARVED_FINE_L), 16'(COARSE_UPDATE_K)};
    expect_bin = bin_update;
    start_acquisition(0);
    calibrate_command("START from IDLE");
    aim_line = ACQ_START + ACQ_LEAD + (32 * frame + COARSE_UPDATE_K) * frame - AIM_LINES_BEFORE;
    wait_line(aim_line);
    line_cycle = watch_cycle;
    wait_fine_request(samples_update);
    fine_delay = request_cycle - line_cycle;
    expect_register(COARSE_RES, 32'h1FFFF7FF, {3'b0, 17'(peak_update), 1'b0, 11'(bin_update)},
                    "COARSE_RES of the K of the UPDATE");
    if (samples_start - samples_update != (COARSE_START_K - COARSE_UPDATE_K) * frame)
      fail($sformatf("fine request %0d received samples after the acquisition request with K %0d and %0d with K %0d",
                     samples_start, COARSE_START_K, samples_update, COARSE_UPDATE_K));
    abort_to_idle();
    update_behind_start(bin_start, peak_start, bin_update, peak_update, samples_update, frame, aim_line, fine_delay);
    check_counts = counts_checked;
  endtask

  // UPDATE of K between START and the acquisition request
  // A START that arrives while the fine request of the running acquisition
  // is under way waits until that request is sent, and an UPDATE written
  // two pclk cycles behind it is then taken between START and its own
  // acquisition request. The acquisition must keep the K of START. The
  // first acquisition with K 4 gives the cycle of its fine request from the
  // rx_valid of a line some samples before, and the next one, at the same
  // sample timing, gets START aimed at that request or the cycle before it,
  // the gap after the line stretched by up to two cycles until a pclk edge
  // fits. START must not be aimed earlier, because the specification does
  // not order a START that waits for a request under way against an UPDATE
  // written after it.
  localparam int AIM_LINES_BEFORE = 48;

  task automatic update_behind_start(int bin_start, int peak_start, int bin_update, int peak_update,
                                     int samples_update, int frame, int aim_line, longint fine_delay);
    longint line_cycle;
    longint fine_cycle;
    longint take;
    realtime start_edge;
    int stretch;
    int requests_before;
    int samples;

    // an acquisition with K 4 up to the aim, and K 16 written but not loaded
    active_acq_len = {16'(STARVED_FINE_L), 16'(COARSE_UPDATE_K)};
    expect_bin = bin_update;
    start_acquisition(0);
    calibrate_command("START from IDLE");
    write_register(ACQ_LEN, {16'(STARVED_FINE_L), 16'(COARSE_START_K)});
    wait_line(aim_line);
    line_cycle = watch_cycle;
    take = -1;
    for (stretch = 0; stretch <= 2; stretch++) begin
      fine_cycle = line_cycle + fine_delay + stretch;
      take = aim_command(fine_cycle - 1, fine_cycle, 1, start_edge);
      if (take >= 0)
        break;
    end
    if (take < 0) begin
      fail("bench: no pclk edge lands START at the fine request");
      abort_to_idle();
      return;
    end
    rx_spacing = case_spacing + stretch;
    wait_line(aim_line + 1);
    rx_spacing = case_spacing;
    note($sformatf("gap after line %0d stretched by %0d cycles, START aimed at cycle %0d, fine request due in %0d",
                   aim_line, stretch, take, fine_cycle));

    // START and UPDATE back to back; the new acquisition is due after the fine request
    requests_before = requests;
    fork
      begin
        wait_edge(start_edge);
        write_pair(CTRL, START, CTRL, UPDATE);
      end
      begin
        wait (requests == requests_before + 1);
        @(negedge clk);
        if (request_cycle != fine_cycle || request_number != 2)
          fail($sformatf("bench: request %0d in cycle %0d, expected the fine request in %0d", request_number,
                         request_cycle, fine_cycle));
        acquisition++;
        acq_first = ACQ_START;
        acq_pending = 1'b1;
        expect_no_ready = 1'b0;
        seed_known = 1'b0;
        walked_total = 0;
      end
    join
    wait_register(STATUS, 32'h5, 32'h0, 20, "START and UPDATE");
    if (acq_pending)
      fail("no acquisition request after START at the fine request");
    else
      note($sformatf("START aimed at cycle %0d met the fine request in %0d, acquisition request in %0d", take,
                     fine_cycle, request_cycle));

    // the coarse search and the fine request follow the K of START
    wait_fine_request(samples);
    expect_register(COARSE_RES, 32'h1FFFF7FF, {3'b0, 17'(peak_update), 1'b0, 11'(bin_update)},
                    "COARSE_RES after an UPDATE of K behind START");
    if (samples != samples_update)
      fail($sformatf("fine request %0d received samples after the acquisition request, expected %0d with the K of START",
                     samples, samples_update));
    abort_to_idle();
  endtask

  task automatic handover_cases(string test_name);
    if (test_name == "walk_upper")
      starved_handover();
  endtask
