// pcec top-level testbench
`timescale 1ns/1ps

module pcec_tb;

  localparam int N_TAPS = pcec_pkg::N_TAPS;
  localparam int ACQ_LEAD = 4;
  localparam int HANDOVER_LEAD = 5;
  localparam int FINE_BACKOFF = 64;
  localparam int TRACK_INTERVAL = 256;
  localparam int WALK_INTERVAL = 512;
  localparam int FINAL_SAMPLES = 144;
  localparam int MAX_LATENCY = 20;
  localparam int MAX_HANDOVER = 64;
  localparam int RX_WORDS = 262144;
  localparam int TX_WORDS = 262144;
  localparam int SEGMENTS = 64;
  localparam int RING = 64;

  // The cases place the acquisition request before received sample 16, or
  // before 16 plus one of the restart offsets, which give the same decisions.
  localparam int ACQ_START = 16;
  localparam int RESTARTS [4] = '{400, 1200, 2400, 4400};

  // register map
  localparam logic [7:0] ID          = 8'h00;
  localparam logic [7:0] CTRL        = 8'h04;
  localparam logic [7:0] STATUS      = 8'h08;
  localparam logic [7:0] IRQ_ENABLE  = 8'h0C;
  localparam logic [7:0] IRQ_STATUS  = 8'h10;
  localparam logic [7:0] ACQ_CFG     = 8'h14;
  localparam logic [7:0] ACQ_LEN     = 8'h18;
  localparam logic [7:0] BASE_DELAY  = 8'h1C;
  localparam logic [7:0] SHIFTS      = 8'h20;
  localparam logic [7:0] CANCEL_CFG  = 8'h24;
  localparam logic [7:0] UNMAPPED    = 8'h28;
  localparam logic [7:0] CORE_STATE  = 8'h40;
  localparam logic [7:0] COARSE_RES  = 8'h44;
  localparam logic [7:0] FINE_RES    = 8'h48;
  localparam logic [7:0] FINAL_DELAY = 8'h4C;
  localparam logic [7:0] FREQ        = 8'h50;
  localparam logic [7:0] ERR_COUNTS  = 8'h54;
  localparam logic [7:0] WALK        = 8'h58;
  localparam logic [7:0] SEED_I      = 8'h5C;
  localparam logic [7:0] SEED_Q      = 8'h60;

  localparam logic [31:0] ID_VALUE = 32'h50434543;
  localparam logic [31:0] ACQ_CFG_RESET = 32'h60300885;
  localparam logic [31:0] ACQ_LEN_RESET = 32'h00FF0040;
  localparam logic [31:0] CANCEL_CFG_RESET = 32'h00000800;
  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;
  localparam logic [31:0] UPDATE = 32'h4;

  // state and error codes
  localparam int IDLE = 0;
  localparam int TRACK = 6;
  localparam int ERROR = 7;
  localparam int ERROR_UNDERFLOW = 4;

  // how an output sample is checked
  localparam int CHECK_PASS = 0;
  localparam int CHECK_MODEL = 1;
  localparam int CHECK_NONE = 2;

  // walk steering of run decide
  localparam int STEER_OFF = 0;
  localparam int STEER_SHORT = 1;
  localparam int STEER_AFTER = 2;
  localparam int STEER_BEFORE = 3;
  localparam int STEER_TAKEN = 4;
  localparam int STEER_LATER_BEFORE = 5;
  localparam int STEER_LATER_AFTER = 6;
  localparam int STEER_HANDOVER = 7;
  localparam int STEER_DONE = 8;
  localparam int NO_CAP = 32'h7FFFFFFF;

  typedef struct {
    longint cycle;
    logic [11:0] i;
    logic [11:0] q;
    int sample;
    int check;
    int segment;
    int j;
    logic [11:0] out_i;
    logic [11:0] out_q;
  } record_t;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic rx_valid;
  logic [11:0] rx_i;
  logic [11:0] rx_q;
  logic rep_valid;
  logic [9:0] rep_i;
  logic [9:0] rep_q;
  logic rep_ready;
  logic dly_valid;
  logic [23:0] dly_value;
  logic can_valid;
  logic [11:0] can_i;
  logic [11:0] can_q;
  logic psel;
  logic penable;
  logic pwrite;
  logic [7:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  pcec dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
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
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // APB master
  int apb_requests;
  logic apb_write;
  logic [7:0] apb_address;
  logic [31:0] apb_data;
  int apb_served;
  logic [31:0] apb_read_data;
  logic apb_error;
  int apb_wait_states;

  pcec_tb_apb apb (
    .pclk(pclk),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .requests(apb_requests),
    .write(apb_write),
    .address(apb_address),
    .data(apb_data),
    .served(apb_served),
    .read_data(apb_read_data),
    .error(apb_error),
    .wait_states(apb_wait_states)
  );

  // One transfer with its setup phase from the next pclk edge.
  task automatic transfer(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data,
                          output bit error, output int wait_states);
    apb_write = write;
    apb_address = address;
    apb_data = data;
    apb_requests++;
    wait (apb_served == apb_requests);
    read_data = apb_read_data;
    error = apb_error;
    wait_states = apb_wait_states;
  endtask

  // replica from the delay buffer model
  int next_sample;
  int rep_latency;
  logic rep_stall;
  logic rep_gaps;
  int rep_line;
  int case_tx_origin;
  int rep_cap;

  pcec_tb_replica replica (
    .clk(clk),
    .rep_ready(rep_ready),
    .dly_valid(dly_valid),
    .dly_value(dly_value),
    .next_sample(next_sample),
    .tx_origin(case_tx_origin),
    .latency(rep_latency),
    .stall(rep_stall),
    .gaps(rep_gaps),
    .cap(rep_cap),
    .rep_valid(rep_valid),
    .line(rep_line)
  );

  // case data
  logic [23:0] rx_mem [RX_WORDS];
  logic [19:0] tx_mem [TX_WORDS];
  logic [31:0] params [32];
  string case_name;
  int case_nrx;
  int case_ntx;
  logic [31:0] case_acq_cfg;
  logic [31:0] case_acq_len;
  logic [31:0] case_base;
  logic [31:0] case_shifts;
  logic [31:0] case_cancel;
  int expect_bin;
  int expect_tau0;
  int expect_f;
  int expect_dfin;
  int expect_freq;
  int freq_tolerance;
  int expect_state;
  int expect_error;
  int min_ratio;
  int case_spacing;
  int expect_coarse_peak;
  int expect_fine_peak;
  int expect_walked;
  int expect_final_delay;
  int expect_seed_i;
  int expect_seed_q;
  int seed_tolerance;
  int case_latency;
  bit case_synthetic;
  bit expect_fine;

  function automatic logic [19:0] transmit(int line);
    if (line < 0 || line >= case_ntx)
      return 20'h0;
    return tx_mem[line];
  endfunction

  always_comb begin
    logic [19:0] word;
    word = transmit(rep_line);
    rep_i = word[19:10];
    rep_q = word[9:0];
  end

  // configuration that the clk domain works from, as the bench knows it
  logic [31:0] active_acq_cfg;
  logic [31:0] active_base;
  logic [31:0] active_cancel;
  logic [31:0] active_acq_len;

  task automatic reset_active_config();
    active_acq_cfg = ACQ_CFG_RESET;
    active_base = 32'd68;
    active_cancel = CANCEL_CFG_RESET;
    active_acq_len = ACQ_LEN_RESET;
  endtask

  // errors and figures
  int errors;
  int worst_latency;
  int latency;
  int worst_handover;
  real worst_cycles_per_output;
  real cycles_per_output;
  bit irq_events;
  bit nominal_start;
  bit check_counts;
  bit seed_known;
  int seed_frequency;
  int seed_value_i;
  int seed_value_q;
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0.0f ns] ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.0f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // clocks
  real period_ns;
  longint cycle;
  logic free_clk;
  logic free_pclk;
  logic tester_clock;
  bit tester_clocking;

  // Stop each source low while the tester's clock runs, so that the
  // simulator does not step through edges that reach no flop.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.62;
    free_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      free_clk = ~free_clk;
      if (!free_clk && tester_clocking)
        wait (!tester_clocking);
    end
  end

  initial begin
    free_pclk = 1'b0;
    #3.1;
    forever begin
      #10.0;
      free_pclk = ~free_pclk;
      if (!free_pclk && tester_clocking)
        wait (!tester_clocking);
    end
  end

  // one 40 ns source for both clocks, as the tester gives them in capture
  initial begin
    tester_clock = 1'b0;
    forever begin
      wait (tester_clocking);
      #20.0;
      tester_clock = tester_clocking;
      #20.0;
      tester_clock = 1'b0;
    end
  end

  assign clk = tester_clocking ? tester_clock : free_clk;
  assign pclk = tester_clocking ? tester_clock : free_pclk;

  // Switch only while every clock is low, so that no phase is cut short.
  task automatic use_tester_clocks(bit on);
    if (!on)
      @(negedge tester_clock);
    while (free_clk !== 1'b0 || free_pclk !== 1'b0 || tester_clock !== 1'b0)
      @(free_clk or free_pclk or tester_clock);
    tester_clocking = on;
    note(on ? "clk and pclk from one 40 ns source" : "clk and pclk from their own sources");
  endtask

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // received sample driver
  bit rx_on;
  int rx_spacing;
  int rx_wait;
  bit acq_pending;
  int acq_first;
  bit file_mode;
  int file_next;
  bit preroll_request;
  int close_requests;
  int close_offset;
  int close_wait;
  bit rx_close;
  int rx_sample;
  int unsigned rx_random;

  function automatic logic [23:0] random_sample();
    rx_random = rx_random * 1103515245 + 12345;
    return rx_random[31:8];
  endfunction

  assign next_sample = acq_pending ? acq_first : file_next;

  always @(posedge clk) begin
    bit from_file;
    int next;

    from_file = file_mode;
    next = file_next;
    if (preroll_request) begin
      from_file = 1'b0;
      preroll_request = 1'b0;
    end
    if (dly_valid && acq_pending && rst_n) begin
      from_file = 1'b1;
      next = acq_first;
    end

    rx_valid <= 1'b0;
    rx_close <= 1'b0;
    if (!rx_on) begin
      rx_wait <= 0;
      close_wait <= 0;
    end else if (rx_wait == 0 && !(from_file && next >= case_nrx)) begin
      rx_valid <= 1'b1;
      if (from_file) begin
        {rx_i, rx_q} <= rx_mem[next];
        rx_sample <= next;
        next++;
      end else begin
        {rx_i, rx_q} <= random_sample();
        rx_sample <= -1;
      end
      rx_wait <= rx_spacing - 1;
      if (close_requests > 0) begin
        close_wait <= close_offset;
        close_requests <= close_requests - 1;
      end
    end else begin
      if (rx_wait > 0)
        rx_wait <= rx_wait - 1;
      if (close_wait == 1) begin
        rx_valid <= 1'b1;
        rx_close <= 1'b1;
        {rx_i, rx_q} <= random_sample();
        rx_sample <= -1;
      end
      if (close_wait > 0)
        close_wait <= close_wait - 1;
    end

    file_mode <= from_file;
    file_next <= next;
  end

  // sample, request and output monitor
  record_t in_flight[$];
  record_t model_queue[$];
  bit handover_active;
  int handover_j;
  bit free_window;
  bit expect_no_ready;
  bit stall_used;
  int request_number;
  int fine_first;
  int walked_total;
  int requests;
  int stale_requests;
  int segment;
  int acquisition;
  int final_dfin;
  int pass_from_j;
  longint accept_cycle [RING];
  longint command_cycle;

  // walk steering: the stage, the next decision sample p of the segment,
  // and what the next final request and the register reads must show
  int steer_stage;
  int steer_p;
  bit steer_planned;
  int steer_dfin;
  int steer_underflows;
  int steer_release_j;
  int steer_read_item;
  int steer_read_j;
  int steer_items;
  bit first_transfer_due;
  longint first_transfer_cycle;
  logic [23:0] last_dly_value;
  bit dly_value_known;
  bit dly_valid_before;
  int reset_edges;
  int handover_count;
  int output_count;
  int ratio_start;
  real ratio_received;
  real ratio_cancelled;
  longint stream_first_cycle;
  longint stream_last_cycle;
  int stream_outputs;

  int segment_base [SEGMENTS];
  int segment_acquisition [SEGMENTS];
  logic [31:0] segment_cancel [SEGMENTS];
  logic [31:0] segment_acq_cfg [SEGMENTS];
  logic [23:0] segment_base_delay [SEGMENTS];
  int segment_dfin [SEGMENTS];
  bit segment_first [SEGMENTS];
  int seed_gain_i [SEGMENTS];
  int seed_gain_q [SEGMENTS];
  bit seeds_known [SEGMENTS];
  int seed_word [SEGMENTS];
  int seed_f [SEGMENTS];

  function automatic void check_output();
    record_t record;
    int age;

    if (in_flight.size() == 0) begin
      fail($sformatf("can_valid with no received sample in flight (can %h %h)", can_i, can_q));
      return;
    end
    record = in_flight.pop_front();
    output_count++;
    age = int'(cycle - record.cycle);
    if (latency < 0) begin
      latency = age;
      note($sformatf("latency %0d cycles", age));
    end else if (age != latency) begin
      fail($sformatf("latency %0d cycles, %0d before", age, latency));
    end
    if (age > worst_latency)
      worst_latency = age;

    record.out_i = can_i;
    record.out_q = can_q;
    if (record.check == CHECK_PASS && (can_i !== record.i || can_q !== record.q)) begin
      fail($sformatf("sample %0d passed through as %h %h, received %h %h", record.sample, can_i, can_q,
                     record.i, record.q));
    end
    if (record.check == CHECK_MODEL)
      model_queue.push_back(record);

    // measure the handover to sample j = H
    if (record.j == HANDOVER_LEAD && record.check == CHECK_MODEL) begin
      age = int'(cycle - first_transfer_cycle);
      handover_count++;
      note($sformatf("handover %0d cycles after the first replica transfer", age));
      if (rx_spacing == 8) begin
        if (age > worst_handover)
          worst_handover = age;
        if (age > MAX_HANDOVER)
          fail($sformatf("handover took %0d cycles", age));
      end
    end

    // sum power over the last quarter
    if (record.sample >= ratio_start) begin
      ratio_received += power(record.i, record.q);
      ratio_cancelled += power(can_i, can_q);
    end

    // time the file stream
    if (record.sample >= 0) begin
      if (stream_outputs == 0)
        stream_first_cycle = cycle;
      stream_last_cycle = cycle;
      stream_outputs++;
    end
  endfunction

  function automatic real power(logic [11:0] i, logic [11:0] q);
    real a;
    real b;
    a = real'($signed(i));
    b = real'($signed(q));
    return a * a + b * b;
  endfunction

  function automatic void accept_sample();
    record_t record;

    record.cycle = cycle;
    record.i = rx_i;
    record.q = rx_q;
    record.sample = rx_sample;
    record.segment = segment;
    record.j = -1;
    record.check = CHECK_PASS;
    if (handover_active) begin
      record.j = handover_j;
      if (handover_j >= HANDOVER_LEAD)
        record.check = CHECK_MODEL;
      if (handover_j >= pass_from_j)
        record.check = CHECK_PASS;
      accept_cycle[handover_j % RING] = cycle;
      handover_j++;
    end
    if (free_window)
      record.check = CHECK_NONE;
    in_flight.push_back(record);
  endfunction

  function automatic void check_request();
    int frame;
    logic [23:0] expected;

    requests++;
    if (rep_ready)
      fail("dly_valid while rep_ready is high");
    if (dly_valid_before)
      fail("dly_valid high for more than one cycle");
    if (rep_valid)
      stale_requests++;
    else if (!stall_used)
      fail("bench: the replica model held no stale sample at a request");

    if (acq_pending) begin
      request_number = 1;
      handover_active = 1'b0;
      free_window = 1'b0;
      expected = active_base[23:0] - 24'(ACQ_LEAD);
      note($sformatf("acquisition request %0d before sample %0d", dly_value, next_sample));
    end else begin
      request_number++;
      if (request_number == 2) begin
        frame = 2 ** (active_acq_cfg[2:0] + 1);
        expected = active_base[23:0] + 24'(frame * expect_bin) - 24'(FINE_BACKOFF + ACQ_LEAD);
        note($sformatf("fine request %0d before sample %0d", dly_value, next_sample));
        fine_first = next_sample;
        if (case_synthetic)
          place_synthetic(next_sample, dly_value);
        if (expect_state == ERROR && expect_error == 1)
          fail("fine request after a coarse search that should find no peak");
        if (expect_state != TRACK)
          expected = dly_value;
      end else begin
        expected = 24'(expect_dfin + walked_total + N_TAPS + 1 - HANDOVER_LEAD);
        final_dfin = expect_dfin + walked_total;
        note($sformatf("final request %0d before sample %0d", dly_value, next_sample));
        steer_request();
        if (!expect_fine)
          fail("final request in a case that should end in an error");
        if (request_number == 3 && next_sample - fine_first != ACQ_LEAD + 128 + 4 * int'(active_acq_len[31:16]) +
            FINAL_SAMPLES)
          fail($sformatf("final request %0d received samples after the fine request, expected %0d",
                         next_sample - fine_first,
                         ACQ_LEAD + 128 + 4 * int'(active_acq_len[31:16]) + FINAL_SAMPLES));
        segment++;
        segment_base[segment % SEGMENTS] = next_sample - int'(dly_value) + case_tx_origin;
        segment_acquisition[segment % SEGMENTS] = acquisition;
        segment_cancel[segment % SEGMENTS] = active_cancel;
        segment_acq_cfg[segment % SEGMENTS] = active_acq_cfg;
        segment_base_delay[segment % SEGMENTS] = active_base[23:0];
        segment_dfin[segment % SEGMENTS] = int'(dly_value) - (N_TAPS + 1 - HANDOVER_LEAD);
        segment_first[segment % SEGMENTS] = request_number == 3 && !case_synthetic;
        handover_active = 1'b1;
        handover_j = 0;
        free_window = 1'b0;
        first_transfer_due = 1'b1;
      end
    end
    if (dly_value !== expected)
      fail($sformatf("request %0d has dly_value %0d, expected %0d", request_number, dly_value, expected));
    stall_used = 1'b0;
  endfunction

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (reset_edges > 0 && (can_valid !== 1'b0 || rep_ready !== 1'b0 || dly_valid !== 1'b0))
        fail($sformatf("outputs not quiet in reset: can_valid %b rep_ready %b dly_valid %b", can_valid,
                       rep_ready, dly_valid));
      in_flight.delete();
      handover_active = 1'b0;
      dly_value_known = 1'b0;
      reset_edges++;
    end else begin
      reset_edges = 0;
      if (can_valid === 1'b1)
        check_output();
      else if (can_valid !== 1'b0)
        fail("can_valid unknown");
      if (in_flight.size() > 0 && cycle - in_flight[0].cycle > MAX_LATENCY) begin
        fail($sformatf("no output for sample %0d within %0d cycles", in_flight[0].sample, MAX_LATENCY));
        void'(in_flight.pop_front());
      end

      if (rx_valid && !rx_close)
        accept_sample();

      if (dly_valid === 1'b1) begin
        check_request();
        acq_pending <= 1'b0;
      end else if (dly_value_known && dly_value !== last_dly_value)
        fail("dly_value changed without a request");
      if (dly_valid === 1'b1) begin
        last_dly_value = dly_value;
        dly_value_known = 1'b1;
      end

      if (rep_valid && rep_ready === 1'b1 && first_transfer_due) begin
        first_transfer_cycle = cycle;
        first_transfer_due = 1'b0;
      end
      if (expect_no_ready && rep_ready !== 1'b0)
        fail("rep_ready high in IDLE or ERROR");
    end
    dly_valid_before = dly_valid === 1'b1;
  end

  always @(negedge rst_n)
    in_flight.delete();

  // canceller model
  int cos_table [1024];
  int sin_table [1024];
  int model_segment;
  int model_j;
  int model_rotated;
  int model_phase;
  int model_mismatches;
  int model_checked;
  int steps_checked;
  longint tap_re [N_TAPS];
  longint tap_im [N_TAPS];
  longint line_re [RING];
  longint line_im [RING];
  longint reference_re;
  longint reference_im;
  longint update_re [N_TAPS];
  longint update_im [N_TAPS];
  bit update_due;
  bit error_known;
  longint last_error_re;
  longint last_error_im;
  int model_word;
  int word_due;
  int word_pending;
  int model_dfin;
  int line_offset;
  longint walk_energy [N_TAPS];
  int walk_due;
  int walk_direction;
  int walk_later;
  int walk_earlier;
  bit walk_limit;
  bit walk_short;
  bit walk_above;
  int walk_refused;
  int later_refused;
  int steps_from_above;
  real first_received;
  real first_cancelled;
  int first_checked;
  int first_mark;
  bit step_known [SEGMENTS];
  bit step_checked [SEGMENTS];
  int step_word [SEGMENTS];

  initial begin
    for (int k = 0; k < 1024; k++) begin
      cos_table[k] = nearest(2047.0 * $cos(2.0 * 3.14159265358979323846 * k / 1024.0));
      sin_table[k] = nearest(2047.0 * $sin(2.0 * 3.14159265358979323846 * k / 1024.0));
    end
  end

  function automatic int nearest(real value);
    return value < 0.0 ? -$rtoi(0.5 - value) : $rtoi(value + 0.5);
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high)
      return high;
    if (value < -high - 1)
      return -high - 1;
    return value;
  endfunction

  function automatic void seed_model(int number);
    int slot;
    int cursor;
    int f;
    longint gain_i;
    longint gain_q;

    slot = number % SEGMENTS;
    cursor = int'(segment_cancel[slot][4:0]);
    f = seed_f[slot];
    gain_i = longint'(seed_gain_i[slot]);
    gain_q = longint'(seed_gain_q[slot]);
    for (int k = 0; k < N_TAPS; k++) begin
      tap_re[k] = 0;
      tap_im[k] = 0;
    end
    tap_re[cursor] = (gain_i * (8 - f)) >>> 3;
    tap_im[cursor] = (gain_q * (8 - f)) >>> 3;
    if (cursor + 1 < N_TAPS) begin
      tap_re[cursor + 1] = (gain_i * f) >>> 3;
      tap_im[cursor + 1] = (gain_q * f) >>> 3;
    end
    reference_re = tap_re[cursor];
    reference_im = tap_im[cursor];
    step_known[slot] = 1'b0;
    step_checked[slot] = 1'b0;
    model_segment = number;
    model_j = HANDOVER_LEAD;
    model_rotated = 0;
    model_phase = 0;
    model_word = seed_word[slot];
    model_dfin = segment_dfin[slot];
    word_due = -1;
    update_due = 1'b0;
    error_known = 1'b0;
    line_offset = 0;
    walk_due = -1;
    walk_later = 0;
    walk_earlier = 0;
    walk_limit = 1'b0;
    walk_short = 1'b0;
    walk_above = 1'b0;
    walk_refused = 0;
    first_received = 0.0;
    first_cancelled = 0.0;
  endfunction

  // Rotate the next replica sample into the line, then advance the phase.
  function automatic void rotate_replica();
    logic [19:0] word;
    longint r_i;
    longint r_q;
    int k;
    int slot;

    slot = model_segment % SEGMENTS;
    word = transmit(segment_base[slot] + model_rotated);
    r_i = longint'($signed(word[19:10]));
    r_q = longint'($signed(word[9:0]));
    k = (model_phase >> 14) & 1023;
    line_re[model_rotated % RING] = (r_i * cos_table[k] - r_q * sin_table[k]) >>> 10;
    line_im[model_rotated % RING] = (r_i * sin_table[k] + r_q * cos_table[k]) >>> 10;
    model_phase = (model_phase + model_word) & 24'hFFFFFF;
    model_rotated++;
  endfunction

  // Decide a walk step from the tap energies read at m = 512 i + k.
  function automatic void walk_decision(int m, int slot);
    int cursor;
    int direction;
    int dint;
    int frame;
    int lowest;
    int highest;
    longint earlier;
    longint pair_energy;
    longint later;

    cursor = int'(segment_cancel[slot][4:0]);
    earlier = 0;
    pair_energy = 0;
    later = 0;
    for (int k = 0; k < N_TAPS; k++) begin
      if (k < cursor)
        earlier += walk_energy[k];
      else if (k <= cursor + 1)
        pair_energy += walk_energy[k];
      else
        later += walk_energy[k];
    end
    direction = 0;
    if (later > earlier + (pair_energy >>> 1))
      direction = 1;
    else if (earlier > later + (pair_energy >>> 1))
      direction = -1;
    if (direction == 0)
      return;

    // refuse a step out of the delays of the coarse search (N = 32 S bins)
    // or further away from them
    frame = 2 ** (segment_acq_cfg[slot][2:0] + 1);
    lowest = int'(segment_base_delay[slot]);
    highest = lowest + frame * 32 * frame - 1;
    dint = model_dfin + cursor;
    if ((direction > 0 && dint >= highest) || (direction < 0 && dint <= lowest)) begin
      walk_limit = 1'b1;
      walk_refused++;
      if (direction > 0)
        later_refused++;
      note($sformatf("walk step %0d at m = %0d refused at Dint %0d", direction, m + 2, dint));
      return;
    end
    walk_due = m + 2;
    walk_direction = direction;
    walk_above = direction < 0 && dint > highest;
  endfunction

  function automatic void model_step(record_t record);
    int slot;
    int m;
    int cursor;
    int newest;
    int mu;
    int index;
    longint sum_re;
    longint sum_im;
    longint e_re;
    longint e_im;
    longint x_re;
    longint x_im;
    longint drift;
    longint part_re;
    longint part_im;

    if (record.segment != model_segment)
      seed_model(record.segment);
    if (record.j != model_j) begin
      fail($sformatf("model lost its place at j = %0d, expected %0d", record.j, model_j));
      seed_model(record.segment);
      model_j = record.j;
    end
    slot = model_segment % SEGMENTS;
    m = record.j - HANDOVER_LEAD;
    cursor = int'(segment_cancel[slot][4:0]);
    mu = int'(segment_cancel[slot][12:8]);

    // take a tracked frequency word from the rotation for y(m) on
    if (m == word_due)
      model_word = word_pending;

    // push no replica sample or two at a walk step
    if (m == walk_due)
      line_offset -= walk_direction;
    newest = record.j + N_TAPS + 1 - HANDOVER_LEAD + line_offset;
    while (model_rotated <= newest)
      rotate_replica();

    // apply the update of e(m - 2)
    if (update_due) begin
      for (int k = 0; k < N_TAPS; k++) begin
        tap_re[k] = saturate(tap_re[k] + update_re[k], 18);
        tap_im[k] = saturate(tap_im[k] + update_im[k], 18);
      end
      update_due = 1'b0;
    end

    // move the taps with the line
    if (m == walk_due) begin
      if (walk_direction > 0) begin
        for (int k = 0; k < N_TAPS; k++) begin
          tap_re[k] = k + 1 < N_TAPS ? tap_re[k + 1] : 0;
          tap_im[k] = k + 1 < N_TAPS ? tap_im[k + 1] : 0;
        end
        walk_later++;
      end else begin
        for (int k = N_TAPS - 1; k >= 0; k--) begin
          tap_re[k] = k > 0 ? tap_re[k - 1] : 0;
          tap_im[k] = k > 0 ? tap_im[k - 1] : 0;
        end
        walk_earlier++;
        if (walk_above)
          steps_from_above++;
      end
      reference_re = tap_re[cursor];
      reference_im = tap_im[cursor];
      model_dfin += walk_direction;
      walked_total += walk_direction;
      note($sformatf("walk step %0d at m = %0d, Dfin %0d", walk_direction, m, model_dfin));
      walk_due = -1;
    end

    // step the frequency word from the cursor tap
    if (segment_cancel[slot][24] && m > 0 && m % TRACK_INTERVAL == 0) begin
      drift = (reference_re * tap_im[cursor] - reference_im * tap_re[cursor]) >>> int'(segment_cancel[slot][20:16]);
      word_pending = int'((longint'(model_word) + saturate(drift, 24)) & 24'hFFFFFF);
      word_due = m + 2;
      reference_re = tap_re[cursor];
      reference_im = tap_im[cursor];
      if (m == TRACK_INTERVAL) begin
        step_word[slot] = word_pending;
        step_known[slot] = 1'b1;
      end
    end

    // read one tap a sample for the walk
    if (segment_cancel[slot][25] && m >= WALK_INTERVAL && m % WALK_INTERVAL < N_TAPS && walk_scan_read(m)) begin
      index = m % WALK_INTERVAL;
      part_re = tap_re[index] >>> 8;
      part_im = tap_im[index] >>> 8;
      walk_energy[index] = part_re * part_re + part_im * part_im;
      if (index == N_TAPS - 1) begin
        walk_decision(m, slot);
        steer_replica(m, record.sample);
      end
    end

    // form the sum and the error
    sum_re = 0;
    sum_im = 0;
    for (int k = 0; k < N_TAPS; k++) begin
      index = (newest - k) % RING;
      sum_re += tap_re[k] * line_re[index] - tap_im[k] * line_im[index];
      sum_im += tap_re[k] * line_im[index] + tap_im[k] * line_re[index];
    end
    e_re = saturate(longint'($signed(record.i)) - (sum_re >>> 15), 12);
    e_im = saturate(longint'($signed(record.q)) - (sum_im >>> 15), 12);

    // form the update of e(m - 1) from this line, one tap on
    if (error_known) begin
      for (int k = 0; k < N_TAPS; k++) begin
        index = (newest - k - 1) % RING;
        x_re = line_re[index];
        x_im = line_im[index];
        update_re[k] = (last_error_re * x_re + last_error_im * x_im) >>> mu;
        update_im[k] = (last_error_im * x_re - last_error_re * x_im) >>> mu;
      end
      update_due = 1'b1;
    end
    last_error_re = e_re;
    last_error_im = e_im;
    error_known = 1'b1;
    model_j++;

    // weigh the echo in the first 16 cancelled samples of an acquisition
    if (segment_first[slot] && m < 16) begin
      first_received += power(record.i, record.q);
      first_cancelled += power(record.out_i, record.out_q);
      if (m == 15)
        check_first_samples();
    end

    model_checked++;
    if (record.out_i !== 12'(e_re) || record.out_q !== 12'(e_im)) begin
      model_mismatches++;
      if (model_mismatches <= 5)
        fail($sformatf("sample %0d (j = %0d) cancelled to %0d %0d, model %0d %0d", record.sample, record.j,
                       $signed(record.out_i), $signed(record.out_q), e_re, e_im));
    end
  endfunction

  // Hold the first 16 cancelled samples 3 dB below the received ones, the
  // echo bound of the performance figures. The far end and the noise lie
  // 25 dB down, so total power stands in for echo power.
  function automatic void check_first_samples();
    real ratio_db;

    ratio_db = 10.0 * $log10((first_cancelled > 1.0 ? first_cancelled : 1.0) /
                             (first_received > 1.0 ? first_received : 1.0));
    first_checked++;
    note($sformatf("first 16 cancelled samples at %0.1f dB of the received power", ratio_db));
    if (ratio_db > -3.0)
      fail($sformatf("first 16 cancelled samples at %0.1f dB of the received power, at most -3 dB", ratio_db));
  endfunction

  always @(posedge clk) begin
    while (model_queue.size() > 0 && seeds_known[model_queue[0].segment % SEGMENTS])
      model_step(model_queue.pop_front());

    // Drop a finished handover whose seeds were never read.
    while (model_queue.size() > 0 && !seeds_known[model_queue[0].segment % SEGMENTS] &&
           model_queue[0].segment != segment) begin
      note($sformatf("handover %0d ended before its seeds were read", model_queue[0].segment));
      void'(model_queue.pop_front());
    end
  end

  // register access
  task automatic write_register(logic [7:0] address, logic [31:0] data, bit error_expected = 1'b0);
    logic [31:0] ignored;
    bit error;
    int wait_states;

    transfer(1'b1, address, data, ignored, error, wait_states);
    if (wait_states != 0)
      fail($sformatf("write of %h: %0d wait states", address, wait_states));
    else if (error != error_expected)
      fail($sformatf("write of %h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data, input bit error_expected = 1'b0);
    bit error;
    int wait_states;

    transfer(1'b0, address, 32'h0, data, error, wait_states);
    if (wait_states != 0)
      fail($sformatf("read of %h: %0d wait states", address, wait_states));
    else if (error != error_expected)
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, error_expected));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;

    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", what, data & mask, expected & mask));
  endtask

  // Poll a register until its masked value matches, reading the seeds of
  // the canceller model in between.
  task automatic wait_register(logic [7:0] address, logic [31:0] mask, logic [31:0] expected, int limit_us,
                               string what);
    logic [31:0] data;
    realtime stop;

    stop = $realtime + limit_us * 1000.0;
    forever begin
      service();
      read_register(address, data);
      if ((data & mask) === (expected & mask))
        return;
      if ($realtime > stop) begin
        fail($sformatf("%s: %h still reads %h, expected %h", what, address, data & mask, expected & mask));
        return;
      end
      repeat (4) @(posedge pclk);
    end
  endtask

  // Read the frequency word, timing phase and seed gain of a new handover
  // for the canceller model, once the block has seeded them.
  task automatic service();
    logic [31:0] data;
    int slot;

    slot = segment % SEGMENTS;
    check_step();
    if (!handover_active || seeds_known[slot] || handover_j < HANDOVER_LEAD + 8 || free_window)
      return;
    for (int earlier = segment - 1; earlier >= 0 && earlier > segment - SEGMENTS; earlier--) begin
      if (segment_acquisition[earlier % SEGMENTS] != acquisition)
        break;
      if (seeds_known[earlier % SEGMENTS]) begin
        seed_word[slot] = seed_word[earlier % SEGMENTS];
        seed_f[slot] = seed_f[earlier % SEGMENTS];
        seed_gain_i[slot] = seed_gain_i[earlier % SEGMENTS];
        seed_gain_q[slot] = seed_gain_q[earlier % SEGMENTS];
        seeds_known[slot] = 1'b1;
        return;
      end
    end
    read_register(FREQ, data);
    seed_word[slot] = int'(data[23:0]);
    read_register(FINE_RES, data);
    seed_f[slot] = int'(data[10:8]);
    read_register(SEED_I, data);
    seed_gain_i[slot] = int'($signed(data[17:0]));
    read_register(SEED_Q, data);
    seed_gain_q[slot] = int'($signed(data[17:0]));
    seeds_known[slot] = 1'b1;
    seed_frequency = seed_word[slot];
    seed_value_i = seed_gain_i[slot];
    seed_value_q = seed_gain_q[slot];
    seed_known = 1'b1;
    note($sformatf("handover seeds: frequency word %0d, f %0d, gain %0d %0d", seed_word[slot], seed_f[slot],
                   seed_gain_i[slot], seed_gain_q[slot]));
  endtask

  // Read FREQ between the first and the second tracking step, at least 44
  // samples after the first, and compare it with the model's step.
  task automatic check_step();
    logic [31:0] data;
    int slot;
    int m;

    slot = segment % SEGMENTS;
    m = handover_j - HANDOVER_LEAD;
    if (!handover_active || free_window || !step_known[slot] || step_checked[slot] || m < 300 || m > 480)
      return;
    step_checked[slot] = 1'b1;
    read_register(FREQ, data);
    if (free_window || handover_j - HANDOVER_LEAD >= 2 * TRACK_INTERVAL)
      return;
    steps_checked++;
    note($sformatf("FREQ after the first tracking step %0d, model %0d", data[23:0], step_word[slot]));
    if (int'(data[23:0]) != step_word[slot])
      fail($sformatf("FREQ %0d after the first tracking step, expected %0d", data[23:0], step_word[slot]));
  endtask

  task automatic wait_cycles(int count);
    repeat (count / 64) begin
      repeat (64) @(posedge clk);
      service();
    end
    repeat (count % 64) @(posedge clk);
  endtask

  task automatic wait_samples(int count, int limit_cycles);
    longint stop;

    stop = cycle + limit_cycles;
    while (!(file_mode && file_next >= count) && cycle < stop) begin
      repeat (64) @(posedge clk);
      service();
    end
    if (cycle >= stop)
      fail($sformatf("received sample %0d not sent after %0d cycles", count, limit_cycles));
  endtask

  task automatic wait_tracking(int count, int limit_cycles);
    longint stop;

    stop = cycle + limit_cycles;
    while (!(handover_active && handover_j >= HANDOVER_LEAD + count) && cycle < stop) begin
      repeat (16) @(posedge clk);
      service();
    end
    if (cycle >= stop)
      fail($sformatf("no %0d cancelled samples after %0d cycles", count, limit_cycles));
  endtask

  task automatic drain();
    wait_cycles(2 * MAX_LATENCY + 88);
    if (in_flight.size() != 0)
      fail($sformatf("%0d samples without output", in_flight.size()));
  endtask

  // synthetic fine cases
  // The bench builds these streams itself. They are zero up to the fine
  // request, so every coarse bin is 0 and the coarse stage ends in bin 0.
  localparam int FINE_SPAN = 128 + 4 * 128;

  int synthetic_length;
  int synthetic_tau;
  int synthetic_move;
  int synthetic_shift;
  int synthetic_first;
  bit synthetic_split;

  // fine results of the short acquisitions of run decide
  localparam int DECIDE_SHORT_L = 80;
  int short_tau0;
  int short_f;
  int short_dfin;
  int short_peak;

  // Keep these loop bounds in variables. Constant bounds let the simulator's
  // compiler unroll the nested loops, which made the build several times longer.
  int passes = 4;
  int lanes = 4;
  int slots = 8;
  int cordic_iterations = 14;
  int seed_blocks = 5;
  int block_samples = 64;
  int fine_rx_i [FINE_SPAN];
  int fine_rx_q [FINE_SPAN];
  int fine_tx_i [FINE_SPAN];
  int fine_tx_q [FINE_SPAN];

  // Give a transmit component from -60 to 60 for sample i of the echo cases.
  function automatic int synthetic_transmit(int i, int component);
    int unsigned hash;
    hash = (i * 2 + component + 1) * 32'h9E3779B1;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h85EBCA77;
    hash = hash ^ (hash >> 13);
    return int'(hash % 121) - 60;
  endfunction

  // Give a received component k of an echo at delay. A split echo has half
  // the gain at delay and half at delay + 1, which gives a timing phase.
  function automatic int synthetic_echo(int k, int delay, int component);
    if (k < delay)
      return 0;
    if (!synthetic_split)
      return 4 * synthetic_transmit(k - delay, component);
    return 2 * synthetic_transmit(k - delay, component) +
           (k > delay ? 2 * synthetic_transmit(k - delay - 1, component) : 0);
  endfunction

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return (value >> 1) ^ (value[0] ? 32'h80200003 : 32'h0);
  endfunction

  function automatic longint magnitude(longint i, longint q);
    longint a;
    longint b;
    a = i < 0 ? -i : i;
    b = q < 0 ? -q : q;
    return a >= b ? a + (b >>> 1) : b + (a >>> 1);
  endfunction

  // Remove the running mean from u = p >>> 8 and scale to 8 bits.
  function automatic longint differential(longint u, inout longint mean, input int shift);
    longint v;
    v = u - (mean >>> 4);
    mean += v;
    return saturate(v >>> shift, 8);
  endfunction

  // Compute the fine decision of the synthetic streams: lag products,
  // differential samples, four passes with the lane dither, and the peak
  // with its timing phase.
  function automatic void fine_expectation(int length, int rx_dshift, int rep_dshift, int pshift, int threshold,
                                           int fine_base);
    longint y_i [FINE_SPAN];
    longint y_q [FINE_SPAN];
    longint a_i [FINE_SPAN];
    longint a_q [FINE_SPAN];
    longint sum_i [128];
    longint sum_q [128];
    longint mag [128];
    logic [31:0] lfsr [4];
    longint dmean [4];
    longint previous_i;
    longint previous_q;
    longint s_i;
    longint s_q;
    longint p_i;
    longint p_q;
    longint mask;
    longint total;
    longint num;
    longint den;
    longint minus;
    longint plus;
    int n;
    int tau;
    int tau0;
    int frac8;

    // differential samples of both streams, each without its running mean
    for (int component = 0; component < 4; component++)
      dmean[component] = 0;
    for (int k = 0; k < FINE_SPAN; k++) begin
      previous_i = k > 0 ? fine_rx_i[k-1] : 0;
      previous_q = k > 0 ? fine_rx_q[k-1] : 0;
      s_i = fine_rx_i[k];
      s_q = fine_rx_q[k];
      y_i[k] = differential((s_i * previous_i + s_q * previous_q) >>> 8, dmean[0], rx_dshift);
      y_q[k] = differential((s_q * previous_i - s_i * previous_q) >>> 8, dmean[1], rx_dshift);
      previous_i = k > 0 ? 4 * fine_tx_i[k-1] : 0;
      previous_q = k > 0 ? 4 * fine_tx_q[k-1] : 0;
      s_i = 4 * fine_tx_i[k];
      s_q = 4 * fine_tx_q[k];
      a_i[k] = differential((s_i * previous_i + s_q * previous_q) >>> 8, dmean[2], rep_dshift);
      a_q[k] = differential((s_q * previous_i - s_i * previous_q) >>> 8, dmean[3], rep_dshift);
    end

    // accumulate the passes
    mask = (longint'(1) <<< pshift) - 1;
    for (int lane = 0; lane < 4; lane++)
      lfsr[lane] = 32'h1D872B41 + lane;
    for (int pass = 0; pass < passes; pass++) begin
      for (int k = 0; k < length; k++) begin
        n = 128 + pass * length + k;
        for (int lane = 0; lane < lanes; lane++) begin
          for (int slot = 0; slot < slots; slot++) begin
            tau = 32 * pass + 8 * lane + slot;
            p_i = y_i[n] * a_i[n-tau] + y_q[n] * a_q[n-tau];
            p_q = y_q[n] * a_i[n-tau] - y_i[n] * a_q[n-tau];
            p_i = (p_i + (longint'(lfsr[lane][15:0]) & mask)) >>> pshift;
            p_q = (p_q + (longint'(lfsr[lane][31:16]) & mask)) >>> pshift;
            lfsr[lane] = lfsr_step(lfsr[lane]);
            sum_i[tau] = saturate((k == 0 ? 0 : sum_i[tau]) + p_i, 16);
            sum_q[tau] = saturate((k == 0 ? 0 : sum_q[tau]) + p_q, 16);
          end
        end
      end
    end

    // peak, threshold and timing phase
    tau0 = 0;
    total = 0;
    for (int k = 0; k < 128; k++) begin
      mag[k] = magnitude(sum_i[k], sum_q[k]);
      total += mag[k];
      if (mag[k] > mag[tau0])
        tau0 = k;
    end
    if (16 * mag[tau0] < threshold * (total >>> 7))
      fail("bench: the synthetic fine peak does not pass its threshold");
    minus = tau0 > 0 ? mag[tau0-1] : 0;
    plus = tau0 < 127 ? mag[tau0+1] : 0;
    num = 8 * (plus - minus);
    den = 2 * (2 * mag[tau0] - minus - plus);
    frac8 = 0;
    if (den > 0) begin
      frac8 = int'((2 * (num < 0 ? -num : num) + den) / (2 * den));
      if (frac8 > 4)
        frac8 = 4;
      if (num < 0)
        frac8 = -frac8;
    end
    expect_tau0 = tau0;
    expect_fine_peak = int'(mag[tau0]);
    expect_f = frac8 < 0 ? 8 + frac8 : frac8;
    expect_dfin = fine_base + tau0 - (frac8 < 0 ? 1 : 0) - int'(case_cancel[4:0]);
    note($sformatf("synthetic fine peak %0d at tau %0d, neighbours %0d and %0d, phase %0d eighths", mag[tau0],
                   tau0, minus, plus, frac8));
  endfunction

  // CORDIC of the seed unit, with 30-bit vectors and 16-bit angles
  int cordic_step [14];

  initial begin
    for (int i = 0; i < 14; i++)
      cordic_step[i] = nearest(65536.0 * $atan(2.0 ** (-i)) / (2.0 * 3.14159265358979323846));
  end

  function automatic longint wrap(longint value, int bits);
    longint span;
    span = longint'(1) <<< bits;
    value = value & (span - 1);
    return value >= (span >>> 1) ? value - span : value;
  endfunction

  function automatic longint vector_angle(longint x, longint y);
    longint z;
    longint turned;

    x = wrap(x, 30);
    y = wrap(y, 30);
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < cordic_iterations; i++) begin
      if (y >= 0) begin
        turned = x + (y >>> i);
        y = y - (x >>> i);
        z = z + cordic_step[i];
      end else begin
        turned = x - (y >>> i);
        y = y + (x >>> i);
        z = z - cordic_step[i];
      end
      x = wrap(turned, 30);
      y = wrap(y, 30);
      z = z & 65535;
    end
    return z;
  endfunction

  function automatic void rotate_vector(inout longint x, inout longint y, input longint angle);
    longint z;
    longint turned;

    x = wrap(x, 30);
    y = wrap(y, 30);
    z = wrap(angle, 16);
    if (z >= 16384 || z < -16384) begin
      x = -x;
      y = -y;
      z = wrap(z - 32768, 16);
    end
    for (int i = 0; i < cordic_iterations; i++) begin
      if (z >= 0) begin
        turned = x - (y >>> i);
        y = y + (x >>> i);
        z = z - cordic_step[i];
      end else begin
        turned = x + (y >>> i);
        y = y - (x >>> i);
        z = z + cordic_step[i];
      end
      x = wrap(turned, 30);
      y = wrap(y, 30);
      z = wrap(z, 16);
    end
  endfunction

  function automatic longint seed_quotient(longint value, longint divisor);
    longint quotient;
    if (divisor == 0)
      return 0;
    quotient = ((value < 0 ? -value : value) <<< 14) / divisor;
    if (quotient > 131071)
      quotient = 131071;
    return value < 0 ? -quotient : quotient;
  endfunction

  // Compute the frequency word and the gain of the seed from the raw samples
  // of the last 320 fine samples, five blocks of 64.
  function automatic void seed_expectation(int length, int tau, int cursor);
    longint sum_i [5];
    longint sum_q [5];
    longint angle [5];
    longint power;
    longint divisor;
    longint steps;
    longint half;
    longint advance;
    longint gain_i;
    longint gain_q;
    longint x_i;
    longint x_q;
    longint t_i;
    longint t_q;
    int last;
    int n;

    last = 128 + 4 * length;
    for (int block = 0; block < seed_blocks; block++) begin
      sum_i[block] = 0;
      sum_q[block] = 0;
      power = 0;
      for (int k = 0; k < block_samples; k++) begin
        n = last - 320 + 64 * block + k;
        x_i = n >= 0 ? fine_rx_i[n] : 0;
        x_q = n >= 0 ? fine_rx_q[n] : 0;
        t_i = n - tau >= 0 ? fine_tx_i[n - tau] : 0;
        t_q = n - tau >= 0 ? fine_tx_q[n - tau] : 0;
        sum_i[block] += x_i * t_i + x_q * t_q;
        sum_q[block] += x_q * t_i - x_i * t_q;
        power += t_i * t_i + t_q * t_q;
      end
      angle[block] = vector_angle(sum_i[block], sum_q[block]);
    end

    // frequency word from the phase steps
    steps = 0;
    for (int block = 0; block < 4; block++)
      steps += wrap(angle[block + 1] - angle[block], 16);
    expect_freq = int'(steps & 24'hFFFFFF);

    // gain of the last block, turned on to the handover
    divisor = power + (power >>> 1) + (power >>> 3) + (power >>> 6);
    gain_i = seed_quotient(sum_i[4], divisor);
    gain_q = seed_quotient(sum_q[4], divisor);
    half = 2 * FINAL_SAMPLES + 2 * cursor + 2 * HANDOVER_LEAD + 63 - 2 * N_TAPS;
    advance = wrap(((steps >>> 6) * half) >>> 3, 16);
    rotate_vector(gain_i, gain_q, advance);
    expect_seed_i = int'(saturate(gain_i, 18));
    expect_seed_q = int'(saturate(gain_q, 18));
    note($sformatf("synthetic seed: word %0d, block 4 sum %0d %0d over power %0d, gain %0d %0d", expect_freq,
                   sum_i[4], sum_q[4], power, expect_seed_i, expect_seed_q));
  endfunction

  // Set up a synthetic case. In timing_phase each pass takes one sample,
  // and the peak and its earlier neighbour nearly tie, so the phase is -4
  // eighths (f = 4, one sample before tau0). In lane_dither the echo is a
  // copy of the replica, its peak sits in lane 2 and every product of the
  // peak carries dither. In walk_limit the same echo lies at Dint = BASE and
  // moves one sample earlier at the final request, so the walk reaches the
  // lower limit. In walk_entry it lies three samples below BASE and moves two
  // samples later, so the walk steps back into the search range. In decide
  // a split echo lies two samples above BASE and moves two samples earlier,
  // and run decide moves it one sample later again in tracking.
  task automatic synthetic_case(string name);
    int frame;
    int base;
    int fine_base;

    case_synthetic = 1'b1;
    case_name = name;
    case_nrx = name == "timing_phase" ? 2450 : name == "lane_dither" ? 3800 : name == "decide" ? 7000 : 3500;
    synthetic_tau = name == "lane_dither" ? 84 : name == "walk_entry" ? 61 : name == "decide" ? 66 : 64;
    synthetic_shift = name == "walk_limit" ? -1 : name == "walk_entry" ? 2 : name == "decide" ? -2 : 0;
    synthetic_split = name == "decide";
    case_ntx = case_nrx;
    case_tx_origin = 0;
    for (int line = 0; line < case_nrx; line++) begin
      rx_mem[line] = 24'h0;
      tx_mem[line] = 20'h0;
    end
    for (int k = 0; k < FINE_SPAN; k++) begin
      fine_rx_i[k] = 0;
      fine_rx_q[k] = 0;
      fine_tx_i[k] = 0;
      fine_tx_q[k] = 0;
    end
    base = 68;
    frame = 8;
    case_base = base;
    case_cancel = synthetic_shift != 0 ? 32'h02120704 : 32'h00120804;
    case_spacing = 8;
    case_latency = 4;
    if (name == "timing_phase") begin
      synthetic_length = 1;
      case_acq_cfg = {8'd24, 8'd48, 4'd0, 4'd1, 4'd1, 4'd2};
      case_shifts = 32'h0;
      fine_rx_i[127] = 1;
      fine_rx_i[128] = 158;
      fine_rx_i[129] = 128;
      fine_rx_i[130] = 168;
      fine_tx_i[64] = 2;
      fine_tx_i[65] = 16;
      fine_tx_i[66] = 16;
    end else begin
      synthetic_length = 128;
      case_acq_cfg = {8'd24, 8'd48, 4'd0, 4'd8, 4'd1, 4'd2};
      case_shifts = 32'h00000033;
      for (int k = 0; k < FINE_SPAN; k++) begin
        fine_tx_i[k] = synthetic_transmit(k, 0);
        fine_tx_q[k] = synthetic_transmit(k, 1);
        fine_rx_i[k] = synthetic_echo(k, synthetic_tau, 0);
        fine_rx_q[k] = synthetic_echo(k, synthetic_tau, 1);
      end
    end
    case_acq_len = {16'(synthetic_length), 16'd1};
    expect_bin = 0;
    expect_coarse_peak = 0;
    expect_state = TRACK;
    expect_error = 0;
    expect_fine = 1'b1;
    freq_tolerance = 0;
    seed_tolerance = 0;
    min_ratio = 0;
    fine_base = base + frame * expect_bin - FINE_BACKOFF;
    if (name == "decide") begin
      fine_expectation(DECIDE_SHORT_L, int'(case_shifts[3:0]), int'(case_shifts[7:4]), int'(case_acq_cfg[11:8]),
                       int'(case_acq_cfg[31:24]), fine_base);
      short_tau0 = expect_tau0;
      short_f = expect_f;
      short_dfin = expect_dfin;
      short_peak = expect_fine_peak;
    end
    fine_expectation(synthetic_length, int'(case_shifts[3:0]), int'(case_shifts[7:4]), int'(case_acq_cfg[11:8]),
                     int'(case_acq_cfg[31:24]), fine_base);
    seed_expectation(synthetic_length, expect_dfin + int'(case_cancel[4:0]) - fine_base, int'(case_cancel[4:0]));
    note($sformatf("case %s: %0d received samples, synthetic, expect tau0 %0d f %0d Dfin %0d", name, case_nrx,
                   expect_tau0, expect_f, expect_dfin));
  endtask

  // Place the synthetic streams at the fine request: received sample
  // j = n + 4 and replica sample i = n. The echo cases go on to the end of
  // the file.
  function automatic void place_synthetic(int first, logic [23:0] value);
    int tx_line;
    int rx_line;
    int delay;

    tx_line = first - int'(value) + case_tx_origin;
    rx_line = first + ACQ_LEAD;
    synthetic_first = rx_line;
    for (int k = 0; k < FINE_SPAN; k++) begin
      if (rx_line + k < case_nrx)
        rx_mem[rx_line + k] = {12'(fine_rx_i[k]), 12'(fine_rx_q[k])};
      if (tx_line + k >= 0 && tx_line + k < case_ntx)
        tx_mem[tx_line + k] = {10'(fine_tx_i[k]), 10'(fine_tx_q[k])};
    end
    if (case_name != "timing_phase") begin
      synthetic_move = 128 + 4 * synthetic_length + FINAL_SAMPLES;
      for (int k = FINE_SPAN; rx_line + k < case_nrx; k++) begin
        delay = synthetic_tau + (k >= synthetic_move ? synthetic_shift : 0);
        tx_mem[tx_line + k] = {10'(synthetic_transmit(k, 0)), 10'(synthetic_transmit(k, 1))};
        rx_mem[rx_line + k] = {12'(synthetic_echo(k, delay, 0)), 12'(synthetic_echo(k, delay, 1))};
      end
    end
  endfunction

  // Move the echo one sample later from received line first on, back
  // towards its acquired delay.
  function automatic void move_echo_later(int first);
    int delay;

    if (file_mode && file_next > first)
      fail($sformatf("bench: received sample %0d already sent when the echo moves", first));
    delay = synthetic_tau + synthetic_shift + 1;
    for (int line = first; line < case_nrx; line++)
      rx_mem[line] = {12'(synthetic_echo(line - synthetic_first, delay, 0)),
                      12'(synthetic_echo(line - synthetic_first, delay, 1))};
    note($sformatf("echo one sample later from received sample %0d", first));
  endfunction

  // case files
  task automatic load_case(string name);
    string folder;

    if (name == "timing_phase" || name == "lane_dither" || name == "walk_limit" || name == "walk_entry" ||
        name == "decide") begin
      synthetic_case(name);
      return;
    end
    case_synthetic = 1'b0;
    folder = {"tests/cases/", name};
    case_name = name;
    for (int index = 0; index < 32; index++)
      params[index] = 32'h0;
    $readmemh({folder, "/params.mem"}, params);
    case_nrx = int'(params[0]);
    case_tx_origin = int'(params[1]);
    case_ntx = int'(params[2]);
    case_acq_cfg = params[3];
    case_acq_len = params[4];
    case_base = params[5];
    case_shifts = params[6];
    case_cancel = params[7];
    expect_bin = int'(params[9]);
    expect_tau0 = int'(params[10]);
    expect_f = int'(params[11]);
    expect_dfin = int'(params[12]);
    expect_freq = int'(params[13]);
    freq_tolerance = int'(params[14]);
    expect_state = int'(params[15]);
    expect_error = int'(params[16]);
    min_ratio = int'(params[17]);
    case_spacing = int'(params[19]);
    case_latency = int'(params[20]);
    expect_fine = params[21] != 0;
    expect_coarse_peak = int'(params[22]);
    expect_fine_peak = int'(params[23]);
    expect_walked = int'(params[24]);
    expect_final_delay = int'(params[25]);
    expect_seed_i = int'($signed(params[26][17:0]));
    expect_seed_q = int'($signed(params[27][17:0]));
    seed_tolerance = int'(params[28]);
    if (case_nrx <= ACQ_START || case_nrx > RX_WORDS || case_ntx <= 0 || case_ntx > TX_WORDS) begin
      fail($sformatf("case %s: sizes %0d and %0d do not fit", name, case_nrx, case_ntx));
      case_nrx = 0;
      case_ntx = 0;
      return;
    end
    $readmemh({folder, "/rx.mem"}, rx_mem, 0, case_nrx - 1);
    $readmemh({folder, "/tx.mem"}, tx_mem, 0, case_ntx - 1);
    note($sformatf("case %s: %0d received samples, echo delay %0d, expect state %0d error %0d", name,
                   case_nrx, params[18], expect_state, expect_error));
  endtask

  // Write the case's configuration and load it with UPDATE.
  task automatic configure();
    write_register(ACQ_CFG, case_acq_cfg);
    write_register(ACQ_LEN, case_acq_len);
    write_register(BASE_DELAY, case_base);
    write_register(SHIFTS, case_shifts);
    write_register(CANCEL_CFG, case_cancel);
    write_register(IRQ_ENABLE, 32'h3);
    expect_register(ACQ_CFG, 32'hFFFF0FF7, case_acq_cfg, "ACQ_CFG");
    expect_register(ACQ_LEN, 32'hFFFFFFFF, case_acq_len, "ACQ_LEN");
    expect_register(BASE_DELAY, 32'h00FFFFFF, case_base, "BASE_DELAY");
    expect_register(SHIFTS, 32'h001F1FFF, case_shifts, "SHIFTS");
    expect_register(CANCEL_CFG, 32'h031F1F1F, case_cancel, "CANCEL_CFG");
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    active_acq_cfg = case_acq_cfg;
    active_base = case_base;
    active_cancel = case_cancel;
    active_acq_len = case_acq_len;
  endtask

  // Send START (or START with ABORT) so that the request is followed by
  // received sample ACQ_START + restart. In tracking the samples up to the
  // request may still be cancelled.
  task automatic start_acquisition(int restart = 0, logic [31:0] command = START);
    string what;
    longint stop;

    if (handover_active)
      free_window = 1'b1;
    else
      write_register(IRQ_STATUS, 32'h7);
    acquisition++;
    acq_first = ACQ_START + restart;
    acq_pending = 1'b1;
    expect_no_ready = 1'b0;
    irq_events = 1'b1;
    nominal_start = restart == 0;
    seed_known = 1'b0;
    walked_total = 0;
    first_mark = first_checked;
    ratio_start = case_nrx - case_nrx / 4;
    ratio_received = 0.0;
    ratio_cancelled = 0.0;
    stream_outputs = 0;
    write_register(CTRL, command);
    command_cycle = cycle;
    what = command == START ? "START" : "START and ABORT";
    note($sformatf("%s %s from sample %0d", what, case_name, acq_first));

    // wait for the acquisition request
    stop = cycle + 4000;
    while (acq_pending && cycle < stop)
      @(posedge clk);
    if (acq_pending)
      fail("no acquisition request after START");
  endtask

  // Wait for the end of the case's received samples.
  task automatic finish_stream();
    longint stop;
    int limit;
    int reported;

    limit = case_nrx * rx_spacing + 200000;
    stop = cycle + limit;
    reported = file_next / 16384;
    while (!(file_mode && file_next >= case_nrx) && cycle < stop) begin
      repeat (256) @(posedge clk);
      service();
      if (file_next / 16384 != reported) begin
        reported = file_next / 16384;
        note($sformatf("%0d of %0d samples, %0d requests", file_next, case_nrx, request_number));
      end
    end
    if (cycle >= stop)
      fail($sformatf("case %s did not finish, %0d samples sent", case_name, file_next));
    drain();
  endtask

  // Read the decisions and compare them with the case.
  task automatic check_decisions();
    logic [31:0] data;
    int difference;
    real ratio;

    read_register(CORE_STATE, data);
    note($sformatf("CORE_STATE state %0d error %0d saturation %0d", data[3:0], data[7:4], data[8]));
    if (int'(data[3:0]) != expect_state || int'(data[7:4]) != expect_error)
      fail($sformatf("state %0d error %0d, expected state %0d error %0d", data[3:0], data[7:4], expect_state,
                     expect_error));
    if (expect_error == 3 && !data[8])
      fail("saturation flag clear");
    if (int'(data[3:0]) == ERROR)
      expect_no_ready = 1'b1;
    if (check_counts)
      expect_register(ERR_COUNTS, 32'hFFFFFFFF, 32'h0, "ERR_COUNTS");

    if (expect_state == TRACK) begin
      read_register(COARSE_RES, data);
      note($sformatf("COARSE_RES bin %0d peak %0d", data[10:0], data[28:12]));
      if (int'(data[10:0]) != expect_bin)
        fail($sformatf("coarse bin %0d, expected %0d", data[10:0], expect_bin));
      // compare the peak only where the acquisition started where the model's did
      if (nominal_start && expect_coarse_peak != 0 && int'(data[28:12]) != expect_coarse_peak)
        fail($sformatf("coarse peak %0d, expected %0d", data[28:12], expect_coarse_peak));
    end
    if (expect_fine) begin
      read_register(FINE_RES, data);
      note($sformatf("FINE_RES tau0 %0d f %0d peak %0d", data[6:0], data[10:8], data[28:12]));
      if (int'(data[6:0]) != expect_tau0 || int'(data[10:8]) != expect_f)
        fail($sformatf("tau0 %0d f %0d, expected %0d and %0d", data[6:0], data[10:8], expect_tau0, expect_f));
      // the fine request falls on the model's sample only at the full rate
      if (nominal_start && rx_spacing == 8 && expect_fine_peak != 0 && int'(data[28:12]) != expect_fine_peak)
        fail($sformatf("fine peak %0d, expected %0d", data[28:12], expect_fine_peak));
      check_walk();
      check_seed();
      if (!seed_known) begin
        fail("the frequency word was not read after the handover");
      end else begin
        difference = seed_frequency - expect_freq;
        if (difference > 2 ** 23)
          difference -= 2 ** 24;
        if (difference < -(2 ** 23))
          difference += 2 ** 24;
        note($sformatf("FREQ after the handover %0d, %0d from the model", seed_frequency, difference));
        if (difference > freq_tolerance || difference < -freq_tolerance)
          fail($sformatf("frequency word %0d after the handover, expected %0d within %0d", seed_frequency,
                         expect_freq, freq_tolerance));
        // at the model's own request times the word must match exactly
        if (nominal_start && rx_spacing == 8 && difference != 0)
          fail($sformatf("frequency word %0d after the handover, expected exactly %0d", seed_frequency,
                         expect_freq));
      end
      read_register(FREQ, data);
      note($sformatf("FREQ now %0d", data[23:0]));
      if (dly_value !== 24'(final_dfin + N_TAPS + 1 - HANDOVER_LEAD))
        fail($sformatf("dly_value %0d after the final request", dly_value));
    end
    if (expect_state == TRACK && !case_synthetic && first_checked == first_mark)
      fail("the first 16 cancelled samples of the acquisition were not weighed");
    if (expect_state == TRACK) begin
      ratio = ratio_received / (ratio_cancelled > 1.0 ? ratio_cancelled : 1.0);
      note($sformatf("cancellation ratio %0.2f over samples %0d to %0d, %0d samples checked against the model",
                     ratio, ratio_start, case_nrx - 1, model_checked));
      if (nominal_start && ratio * 100.0 < real'(min_ratio))
        fail($sformatf("cancellation ratio %0.2f, at least %0.2f expected", ratio, min_ratio / 100.0));
      if (model_queue.size() != 0)
        fail($sformatf("%0d cancelled samples not compared with the model", model_queue.size()));
    end

    // check the interrupt
    if (irq_events) begin
      read_register(IRQ_STATUS, data);
      if (expect_state == TRACK && !data[0])
        fail("IRQ_STATUS does not show tracking");
      if (expect_state == ERROR && !data[1])
        fail("IRQ_STATUS does not show the error");
      @(negedge pclk);
      if (irq !== 1'b1)
        fail("irq low with an enabled event");
      write_register(IRQ_STATUS, 32'h3);
      repeat (2) @(posedge pclk);
      @(negedge pclk);
      if (irq !== 1'b0)
        fail("irq still high after its status was cleared");
    end

    if (rx_spacing == 8 && stream_outputs > 1) begin
      cycles_per_output = real'(stream_last_cycle - stream_first_cycle) / (stream_outputs - 1);
      note($sformatf("%0.2f cycles per output over %0d samples", cycles_per_output, stream_outputs));
      if (cycles_per_output > worst_cycles_per_output)
        worst_cycles_per_output = cycles_per_output;
    end
  endtask

  // Compare FINAL_DELAY and WALK with the steps of the canceller model, and
  // at the model's own request times with the case.
  task automatic check_walk();
    logic [31:0] data;

    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(expect_dfin + walked_total), "FINAL_DELAY");
    read_register(WALK, data);
    note($sformatf("WALK later %0d earlier %0d limit %0d short %0d, %0d steps in the model", data[7:0], data[15:8],
                   data[16], data[17], walked_total));
    if (int'(data[7:0]) != (walk_later > 255 ? 255 : walk_later) ||
        int'(data[15:8]) != (walk_earlier > 255 ? 255 : walk_earlier) || data[16] !== walk_limit ||
        data[17] !== walk_short)
      fail($sformatf("WALK reads %h, model later %0d earlier %0d limit %0d short %0d", data, walk_later,
                     walk_earlier, walk_limit, walk_short));
    if (case_name == "walk_limit" && (walk_refused == 0 || walked_total != 0))
      fail($sformatf("walk_limit: %0d steps refused and %0d taken, expected one or more refused and none taken",
                     walk_refused, walked_total));
    if (case_name == "walk_upper" && (steps_from_above == 0 || later_refused == 0))
      fail($sformatf("walk_upper: %0d earlier steps from above the search range and %0d later steps refused, %s",
                     steps_from_above, later_refused, "expected one or more of each"));
    if (case_name == "walk_entry" && (walk_refused != 0 || walked_total < 1))
      fail($sformatf("walk_entry: %0d steps refused and %0d taken, expected one or more taken and none refused",
                     walk_refused, walked_total));
    if (nominal_start && !case_synthetic && walked_total != expect_walked)
      fail($sformatf("%0d walk steps, the case expects %0d", walked_total, expect_walked));
    if (nominal_start && !case_synthetic && expect_dfin + walked_total != expect_final_delay)
      fail($sformatf("final delay %0d after the walk, the case expects %0d", expect_dfin + walked_total,
                     expect_final_delay));
  endtask

  // Compare the seed gain read at the handover with the case: exactly at the
  // model's request times, else its size within the case's tolerance.
  task automatic check_seed();
    real size;
    real expected;

    if (!seed_known)
      return;
    note($sformatf("seed gain %0d %0d, the case has %0d %0d", seed_value_i, seed_value_q, expect_seed_i,
                   expect_seed_q));
    if (nominal_start && rx_spacing == 8) begin
      if (seed_value_i != expect_seed_i || seed_value_q != expect_seed_q)
        fail($sformatf("seed gain %0d %0d, expected exactly %0d %0d", seed_value_i, seed_value_q, expect_seed_i,
                       expect_seed_q));
    end else begin
      size = $sqrt(real'(seed_value_i) ** 2 + real'(seed_value_q) ** 2);
      expected = $sqrt(real'(expect_seed_i) ** 2 + real'(expect_seed_q) ** 2);
      if (size - expected > real'(seed_tolerance) || expected - size > real'(seed_tolerance))
        fail($sformatf("seed gain of size %0.0f, expected %0.0f within %0d", size, expected, seed_tolerance));
    end
  endtask

  // Return the block to IDLE and the driver to its own samples.
  task automatic abort_to_idle();
    free_window = 1'b1;
    write_register(CTRL, ABORT);
    wait_register(STATUS, 32'h2, 32'h0, 20, "ABORT");
    wait_register(CORE_STATE, 32'hF, IDLE, 20, "ABORT");
    handover_active = 1'b0;
    free_window = 1'b0;
    expect_no_ready = 1'b1;
    preroll_request = 1'b1;
    note("ABORT taken");
  endtask

  // One whole acquisition of a case.
  task automatic acquire(string name, int buffer_latency = 0, int spacing = 0, int restart = 0);
    load_case(name);
    if (case_nrx == 0)
      return;
    rep_latency = buffer_latency > 0 ? buffer_latency : case_latency;
    rx_spacing = spacing > 0 ? spacing : case_spacing;
    note($sformatf("buffer latency %0d, received spacing %0d", rep_latency, rx_spacing));
    configure();
    start_acquisition(restart);
    finish_stream();
    check_decisions();
    abort_to_idle();
  endtask

  // resets
  task automatic check_quiet(string when);
    #0.2;
    if (can_valid !== 1'b0 || rep_ready !== 1'b0 || dly_valid !== 1'b0)
      fail($sformatf("outputs not quiet at once after rst_n fell %s", when));
  endtask

  task automatic core_reset_assert(string when);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    rx_on = 1'b0;
    handover_active = 1'b0;
    free_window = 1'b0;
    acq_pending = 1'b0;
    check_quiet(when);
    note($sformatf("rst_n asserted %s", when));
  endtask

  // Release rst_n, send a sample in the first cycle that takes one, and
  // read STATUS in the first pclk cycle.
  task automatic core_reset_release();
    logic [31:0] data;

    #(period_ns * 0.5);
    rst_n = 1'b1;
    reset_active_config();
    preroll_request = 1'b1;
    expect_no_ready = 1'b1;
    note("rst_n released");
    // The driver sends at the second edge, so the sample is taken at the third.
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        rx_wait = 0;
        rx_on = 1'b1;
      end
      begin
        @(posedge pclk);
        read_register(STATUS, data);
      end
    join
    wait_register(STATUS, 32'h8, 32'h0, 5, "rst_n release");
    expect_register(CORE_STATE, 32'h1FF, IDLE, "CORE_STATE after rst_n");
    expect_register(ERR_COUNTS, 32'hFFFFFFFF, 32'h0, "ERR_COUNTS after rst_n");
    expect_register(WALK, 32'hFFFFFFFF, 32'h0, "WALK after rst_n");
    expect_register(SEED_I, 32'hFFFFFFFF, 32'h0, "SEED_I after rst_n");
    expect_register(SEED_Q, 32'hFFFFFFFF, 32'h0, "SEED_Q after rst_n");
    expect_register(IRQ_STATUS, 32'h4, 32'h4, "IRQ_STATUS core reset");
    write_register(IRQ_STATUS, 32'h4);
    expect_register(IRQ_STATUS, 32'h4, 32'h0, "IRQ_STATUS core reset after clearing");
  endtask

  // Access the registers while rst_n is asserted.
  task automatic core_reset_accesses();
    logic [31:0] data;

    wait_register(STATUS, 32'h8, 32'h8, 5, "rst_n seen");
    read_register(CORE_STATE, data, 1'b1);
    read_register(ERR_COUNTS, data, 1'b1);
    write_register(CTRL, START | UPDATE, 1'b1);
    expect_register(STATUS, 32'h7, 32'h0, "STATUS pending bits in rst_n");
    write_register(BASE_DELAY, 32'd100);
    expect_register(BASE_DELAY, 32'h00FFFFFF, 32'd100, "BASE_DELAY written in rst_n");
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID in rst_n");
  endtask

  // Assert presetn alone. The first access after it starts two pclk edges
  // after the release.
  task automatic apb_reset(realtime hold_ns, string when);
    logic [31:0] data;
    bit error;
    int wait_states;

    presetn = 1'b0;
    irq_events = 1'b0;
    #0.2;
    if (pready !== 1'b0 || pslverr !== 1'b0 || irq !== 1'b0)
      fail("pready, pslverr or irq high in presetn");
    note($sformatf("presetn asserted %s", when));
    transfer(1'b0, ID, 32'h0, data, error, wait_states);
    if (wait_states != -1)
      fail("an access was answered in presetn");
    #(hold_ns);
    presetn = 1'b1;
    note("presetn released");
    @(posedge pclk);
    read_register(ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("first read after presetn gave %h", data));
    check_reset_values();
  endtask

  task automatic check_reset_values();
    expect_register(STATUS, 32'h7, 32'h0, "STATUS");
    expect_register(IRQ_ENABLE, 32'h7, 32'h0, "IRQ_ENABLE");
    expect_register(IRQ_STATUS, 32'h7, 32'h0, "IRQ_STATUS");
    expect_register(ACQ_CFG, 32'hFFFFFFFF, ACQ_CFG_RESET, "ACQ_CFG reset value");
    expect_register(ACQ_LEN, 32'hFFFFFFFF, ACQ_LEN_RESET, "ACQ_LEN reset value");
    expect_register(BASE_DELAY, 32'hFFFFFFFF, 32'd68, "BASE_DELAY reset value");
    expect_register(SHIFTS, 32'hFFFFFFFF, 32'h0, "SHIFTS reset value");
    expect_register(CANCEL_CFG, 32'hFFFFFFFF, CANCEL_CFG_RESET, "CANCEL_CFG reset value");
  endtask

  // runs
  task automatic run_resets();
    logic [31:0] data;

    load_case("resets");
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    configure();

    // drop START with rst_n 5 ns later
    write_register(IRQ_STATUS, 32'h7);
    write_register(CTRL, START);
    #5;
    rst_n = 1'b0;
    rx_on = 1'b0;
    check_quiet("5 ns after START");
    note("rst_n asserted 5 ns after START");
    core_reset_accesses();
    wait_cycles(100);
    core_reset_release();
    expect_register(STATUS, 32'h1, 32'h0, "START pending after rst_n");
    wait_cycles(3000);
    if (requests != 0)
      fail("a request without a START after rst_n");
    expect_register(CORE_STATE, 32'hF, IDLE, "CORE_STATE without a START after rst_n");

    // reset the core in the coarse search
    configure();
    start_acquisition(RESTARTS[3]);
    wait_samples(acq_first + 600, 40000);
    core_reset_assert("in acquisition");
    wait_cycles(50);
    core_reset_release();

    // reset the core in tracking
    configure();
    start_acquisition(0);
    wait_tracking(300, case_nrx * rx_spacing);
    core_reset_assert("in tracking");
    wait_cycles(37);
    core_reset_release();

    // reset the APB during an UPDATE in tracking
    configure();
    start_acquisition(RESTARTS[0]);
    wait_tracking(40, case_nrx * rx_spacing);
    write_register(CANCEL_CFG, {case_cancel[31:13], 5'd2, case_cancel[7:0]});
    write_register(CTRL, UPDATE);
    #5;
    apb_reset(47.3, "5 ns after UPDATE");
    expect_register(CORE_STATE, 32'hF, TRACK, "CORE_STATE after presetn");
    wait_tracking(200, 20000);

    // reset the APB in tracking
    @(posedge pclk);
    #7.3;
    apb_reset(13.1, "in tracking");
    expect_register(CORE_STATE, 32'hF, TRACK, "CORE_STATE after presetn");
    write_register(IRQ_ENABLE, 32'h3);
    tracking_resets();
    finish_stream();
    check_decisions();
    abort_to_idle();

    // access unmapped and read-only addresses
    read_register(8'h3C, data, 1'b1);
    if (data !== 32'h0)
      fail($sformatf("unmapped read gave %h", data));
    write_register(8'h3C, 32'hFFFFFFFF, 1'b1);
    read_register(UNMAPPED, data, 1'b1);
    write_register(UNMAPPED, 32'h0, 1'b1);
    write_register(WALK, 32'h0, 1'b1);
    write_register(ID, 32'h0, 1'b1);
    write_register(COARSE_RES, 32'h0, 1'b1);
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID");

    // check that test mode takes presetn straight to the registers
    test_mode = 1'b1;
    note("test mode on");
    wait_cycles(8);
    write_register(BASE_DELAY, 32'h00001234);
    expect_register(BASE_DELAY, 32'h00FFFFFF, 32'h00001234, "BASE_DELAY in test mode");
    // Release presetn in the low phase of pclk. In test mode it reaches the
    // flops without its synchronizer, and a release at the rising edge would
    // break their recovery time.
    @(negedge pclk);
    presetn = 1'b0;
    #25;
    presetn = 1'b1;
    @(posedge pclk);
    expect_register(BASE_DELAY, 32'h00FFFFFF, 32'd68, "BASE_DELAY after presetn in test mode");
    test_mode = 1'b0;
    note("test mode off");
    wait_cycles(8);
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID after test mode");
  endtask

  task automatic run_errors();
    logic [31:0] data;
    int drops;

    check_counts = 1'b0;

    // send close samples in IDLE
    close_offset = 3;
    close_requests = 1;
    wait_cycles(200);
    close_offset = 7;
    close_requests = 1;
    wait_cycles(200);
    drops = 2;
    wait_register(ERR_COUNTS, 32'hFFFFFFFF, drops, 5, "RX_DROPS in IDLE");

    // starve the replica in acquisition
    load_case("reacquire");
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    configure();
    start_acquisition(RESTARTS[3]);
    wait_samples(acq_first + 200, 40000);
    rep_stall = 1'b1;
    stall_used = 1'b1;
    note("replica stalled in acquisition");
    wait_cycles(400);
    rep_stall = 1'b0;
    wait_register(CORE_STATE, 32'hFF, ERROR | (ERROR_UNDERFLOW << 4), 20, "underflow in acquisition");
    expect_no_ready = 1'b1;
    expect_register(ERR_COUNTS, 32'hFFFFFFFF, 32'h00010000 | drops, "ERR_COUNTS after the underflow");
    expect_register(IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS error");
    wait_cycles(2000);
    abort_to_idle();

    // disturb tracking with gaps, a close sample and an underflow
    start_acquisition(0);
    wait_tracking(100, case_nrx * rx_spacing);
    rep_gaps = 1'b1;
    close_offset = 5;
    close_requests = 1;
    drops++;
    wait_cycles(400);
    rep_gaps = 1'b0;
    wait_cycles(16);
    free_window = 1'b1;
    rep_stall = 1'b1;
    stall_used = 1'b1;
    note("replica stalled in tracking");
    wait_cycles(40);
    rep_stall = 1'b0;
    wait_tracking(100, 20000);
    expect_register(CORE_STATE, 32'hFF, TRACK, "CORE_STATE after the underflow in tracking");
    read_register(ERR_COUNTS, data);
    note($sformatf("RX_DROPS %0d, UNDERFLOWS %0d", data[15:0], data[31:16]));
    if (int'(data[15:0]) != drops || data[31:16] < 16'd2)
      fail($sformatf("ERR_COUNTS %h after the underflow in tracking", data));
    finish_stream();
    check_decisions();
    abort_to_idle();

    // abort tracking, then acquire again
    start_acquisition(RESTARTS[2]);
    wait_tracking(50, case_nrx * rx_spacing);
    abort_to_idle();
    wait_cycles(500);
    start_acquisition(RESTARTS[3]);
    finish_stream();
    check_decisions();
    abort_to_idle();

    // restart from tracking
    start_acquisition(RESTARTS[1]);
    wait_tracking(50, case_nrx * rx_spacing);
    start_acquisition(RESTARTS[2], START | ABORT);
    wait_tracking(50, case_nrx * rx_spacing);
    start_acquisition(RESTARTS[3]);
    finish_stream();
    check_decisions();
    abort_to_idle();

    // find no fine peak in a stream without an echo
    acquire("no_echo");
  endtask

  // walk steering
  // The model decides the step of sample p = 512 i + 13 at m = p - 2. The
  // replica buffer is capped ahead of each decision, in transfers since the
  // last request, and the cap is raised as soon as the decision is known to
  // need no hold. Sample m pushes replica sample m + 13 plus the line offset.
  function automatic int pushed(int m, int offset);
    return m + N_TAPS + 1 + offset;
  endfunction

  function automatic int steer_cap(int p, int offset);
    case (steer_stage)
      STEER_SHORT: return pushed(p - 1, offset) + 2;
      STEER_AFTER: return pushed(p - 1, offset) + 3;
      STEER_BEFORE: return pushed(p - 2, offset) + 1;
      STEER_LATER_BEFORE: return pushed(p - 2, offset) + 1;
      STEER_LATER_AFTER: return pushed(p - 1, offset) + 1;
      default: return NO_CAP;
    endcase
  endfunction

  // Act on the model's decision for sample p = m + 2, given the received
  // line of sample m.
  function automatic void steer_replica(int m, int line);
    int p;
    int last_j;
    bit wanted;

    if (steer_stage == STEER_OFF || steer_stage >= STEER_HANDOVER || steer_planned)
      return;
    p = m + 2;
    if (p != steer_p)
      fail($sformatf("bench: walk decision for m = %0d, steering expects %0d", p, steer_p));
    last_j = (steer_stage == STEER_BEFORE || steer_stage == STEER_LATER_BEFORE ? p - 1 : p + 1) + HANDOVER_LEAD;
    if (handover_j > last_j)
      fail($sformatf("bench: the walk decision for m = %0d came too late to steer the replica", p));
    wanted = walk_due == p && walk_direction == (steer_stage >= STEER_LATER_BEFORE ? 1 : -1);

    // raise the cap to the next decision
    if (!wanted) begin
      steer_p = p + WALK_INTERVAL;
      rep_cap = steer_cap(steer_p, line_offset - (walk_due == p ? walk_direction : 0));
      return;
    end

    case (steer_stage)
      STEER_SHORT: begin
        walk_due = -1;
        walk_short = 1'b1;
        steer_release_j = p - 1 + HANDOVER_LEAD;
        steer_p = p + WALK_INTERVAL;
        steer_stage = STEER_AFTER;
        steer_items++;
        steer_read_item = 1;
        steer_read_j = p + HANDOVER_LEAD + 16;
        note($sformatf("walk step -1 at m = %0d must be short: replica sample %0d held back", p,
                       pushed(p - 1, line_offset) + 2));
      end
      STEER_AFTER: begin
        pass_from_j = p + 1 + HANDOVER_LEAD;
        steer_planned = 1'b1;
        steer_dfin = model_dfin - 1;
        stall_used = 1'b1;
        note($sformatf("walk step -1 at m = %0d, then an underflow at m = %0d", p, p + 1));
      end
      STEER_BEFORE: begin
        pass_from_j = p - 1 + HANDOVER_LEAD;
        steer_planned = 1'b1;
        steer_dfin = model_dfin;
        stall_used = 1'b1;
        note($sformatf("walk step -1 at m = %0d after an underflow at m = %0d", p, p - 1));
      end
      STEER_TAKEN: begin
        steer_dfin = model_dfin - 1;
        steer_p = p + WALK_INTERVAL;
        steer_stage = STEER_LATER_BEFORE;
        rep_cap = steer_cap(steer_p, line_offset - walk_direction);
        steer_items++;
        steer_read_item = 4;
        steer_read_j = p + HANDOVER_LEAD + 16;
        note($sformatf("walk step -1 at m = %0d with a full replica buffer", p));

        // move the echo back from sample p + 1 on
        move_echo_later(line + 3);
      end
      STEER_LATER_BEFORE: begin
        pass_from_j = p - 1 + HANDOVER_LEAD;
        steer_planned = 1'b1;
        steer_dfin = model_dfin;
        stall_used = 1'b1;
        note($sformatf("walk step +1 at m = %0d after an underflow at m = %0d", p, p - 1));
      end
      default: begin
        pass_from_j = p + 1 + HANDOVER_LEAD;
        steer_planned = 1'b1;
        steer_dfin = model_dfin + 1;
        stall_used = 1'b1;
        note($sformatf("walk step +1 at m = %0d, then an underflow at m = %0d", p, p + 1));
      end
    endcase
  endfunction

  // Check a final request against the planned underflow and cap the
  // replica for the first decision of the new handover.
  function automatic void steer_request();
    if (steer_stage == STEER_OFF) begin
      pass_from_j = NO_CAP;
      rep_cap = NO_CAP;
      return;
    end
    if (steer_planned) begin
      if (handover_j <= pass_from_j)
        fail($sformatf("final request after sample j = %0d, before the planned underflow at j = %0d",
                       handover_j - 1, pass_from_j));
      if (int'(dly_value) != steer_dfin + N_TAPS + 1 - HANDOVER_LEAD)
        fail($sformatf("final request %0d after the underflow, expected %0d for FINAL_DELAY %0d", dly_value,
                       steer_dfin + N_TAPS + 1 - HANDOVER_LEAD, steer_dfin));
      steer_planned = 1'b0;
      steer_underflows++;
      steer_items++;
      case (steer_stage)
        STEER_AFTER: steer_read_item = 2;
        STEER_BEFORE: steer_read_item = 3;
        STEER_LATER_BEFORE: steer_read_item = 5;
        STEER_HANDOVER: steer_read_item = 7;
        default: steer_read_item = 0;
      endcase
      steer_read_j = HANDOVER_LEAD + 16;
      steer_stage++;
    end else if (request_number > 3 && steer_stage != STEER_DONE) begin
      fail("final request without a planned underflow");
    end
    pass_from_j = NO_CAP;
    steer_p = WALK_INTERVAL + N_TAPS + 1;
    rep_cap = steer_cap(steer_p, 0);

    // Cap the fill one sample short of the N_TAPS + 2 that sample j = H needs,
    // until j = H is accepted.
    if (steer_stage == STEER_HANDOVER) begin
      rep_cap = N_TAPS + 1;
      pass_from_j = HANDOVER_LEAD;
      steer_planned = 1'b1;
      note($sformatf("handover fill capped at %0d replica samples", rep_cap));
    end
  endfunction

  // Raise the cap of a short step two cycles after the taps would have
  // moved, which is at the end of cycle 9 after the rx_valid of p - 1.
  always @(posedge clk) begin
    if (steer_release_j >= 0 && handover_active && handover_j > steer_release_j &&
        cycle >= accept_cycle[steer_release_j % RING] + 11) begin
      rep_cap = steer_cap(steer_p, line_offset);
      steer_release_j = -1;
    end
    if (rst_n && rep_valid && rep_ready === 1'b1 && replica.index >= rep_cap)
      fail($sformatf("bench: replica transfer %0d beyond the cap", replica.index));

    // Release the starved fill one cycle after sample j = H is accepted. A
    // handover that took the late sample as its last one would then cancel.
    if (steer_stage == STEER_HANDOVER && steer_planned && rep_cap != NO_CAP && handover_active &&
        handover_j > HANDOVER_LEAD && cycle > accept_cycle[HANDOVER_LEAD]) begin
      rep_cap = NO_CAP;
      note("handover fill released after sample j = H");
    end

    // Space the samples before a decision that may stop p - 1 by 16 cycles.
    // The model decides 9 cycles after the rx_valid of p - 2, too late at the
    // full rate to raise the cap for p - 1.
    if (steer_stage == STEER_BEFORE || steer_stage == STEER_LATER_BEFORE)
      rx_spacing = !steer_planned && handover_active && handover_j >= steer_p - 6 + HANDOVER_LEAD ? 16 : 8;
  end

  // Read the registers after each step of the scenario.
  task automatic steer_reads();
    logic [31:0] data;
    logic [31:0] walk;
    int item;
    int dfin;

    item = steer_read_item;
    steer_read_item = 0;
    walk = item == 1 ? 32'h00020000 : item == 4 ? 32'h00000100 : 32'h0;
    dfin = expect_dfin - (item == 1 ? 0 : item == 4 || item == 5 ? 2 : 1);
    read_register(ERR_COUNTS, data);
    note($sformatf("walk item %0d: UNDERFLOWS %0d, RX_DROPS %0d", item, data[31:16], data[15:0]));
    if (data !== {16'(steer_underflows), 16'h0})
      fail($sformatf("ERR_COUNTS %h after walk item %0d, expected %0d underflows", data, item, steer_underflows));
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(dfin), $sformatf("FINAL_DELAY after walk item %0d", item));
    expect_register(WALK, 32'hFFFFFFFF, walk, $sformatf("WALK after walk item %0d", item));
    if (item == 7)
      expect_register(CORE_STATE, 32'hFF, TRACK, "CORE_STATE after the underflow in HANDOVER");

    // restart the output timing once the samples are back at the full rate
    if (item == 3 || item == 5)
      stream_outputs = 0;
  endtask

  // run decide
  // Cycles of DECIDE from the diff_valid of the last fine sample (t), which
  // comes 7 cycles after its rx_valid.
  localparam int DIFF_DELAY = 7;
  localparam int DECISION_CYCLE = 162;
  localparam int SEED_READY = 928;
  localparam int FINAL_REQUEST = 1149;
  localparam int DECIDE_OTHER_L = 200;

  int watch_line;
  longint watch_cycle;

  always @(posedge clk)
    if (rst_n && rx_valid && !rx_close && watch_line >= 0 && rx_sample == watch_line)
      watch_cycle = cycle;

  // Wait for the last fine sample of the running acquisition and give t.
  task automatic wait_last_fine(int length, output longint t);
    longint stop;

    stop = cycle + 40000;
    while (request_number < 2 && cycle < stop)
      @(posedge clk);
    watch_line = fine_first + ACQ_LEAD + 128 + 4 * length - 1;
    watch_cycle = -1;
    while (watch_cycle < 0 && cycle < stop)
      @(posedge clk);
    t = watch_cycle + DIFF_DELAY;
    if (watch_cycle < 0)
      fail($sformatf("received sample %0d, the last fine sample, not sent", watch_line));
    else
      note($sformatf("last fine sample %0d, diff_valid in cycle %0d", watch_line, t));
    watch_line = -1;
  endtask

  task automatic wait_until(longint when);
    while (cycle < when)
      @(posedge clk);
  endtask

  // Check what a stopped DECIDE leaves: no seed and no final request.
  task automatic check_no_seed(longint t, int requests_before);
    wait_until(t + FINAL_REQUEST + 150);
    expect_register(SEED_I, 32'hFFFFFFFF, 32'h0, "SEED_I after a stopped DECIDE");
    expect_register(SEED_Q, 32'hFFFFFFFF, 32'h0, "SEED_Q after a stopped DECIDE");
    expect_register(FREQ, 32'hFFFFFFFF, 32'h0, "FREQ after a stopped DECIDE");
    if (requests != requests_before)
      fail($sformatf("%0d requests after a stopped DECIDE, expected %0d", requests, requests_before));
  endtask

  task automatic run_decide();
    logic [31:0] data;
    longint t;
    longint stop;
    int requests_before;
    int item;

    load_case("decide");
    rep_latency = case_latency;
    rx_spacing = case_spacing;
    check_counts = 1'b0;
    case_acq_len = {16'(DECIDE_SHORT_L), 16'd1};
    configure();

    // attempt 1: ABORT during the readout, where tau0 and the peak
    // magnitude of FINE_RES are not defined and are not read
    start_acquisition(0);
    wait_last_fine(DECIDE_SHORT_L, t);
    requests_before = requests;
    do
      read_register(CORE_STATE, data);
    while (data[3:0] != 4'd4 && cycle < t + DECISION_CYCLE);
    note($sformatf("CORE_STATE reads %0d at t + %0d", data[3:0], cycle - t));
    if (data[3:0] != 4'd4)
      fail("CORE_STATE did not read DECIDE before the decision cycle");
    read_register(FINAL_DELAY, data);
    note($sformatf("FINAL_DELAY %0d in DECIDE at t + %0d", data[23:0], cycle - t));
    if (data[23:0] != 24'd0 && data[23:0] != 24'(short_dfin))
      fail($sformatf("FINAL_DELAY %0d in DECIDE, expected 0 or %0d", data[23:0], short_dfin));
    read_register(FINE_RES, data);
    note($sformatf("FINE_RES f %0d in DECIDE at t + %0d", data[10:8], cycle - t));
    if (data[10:8] != 3'd0 && data[10:8] != 3'(short_f))
      fail($sformatf("FINE_RES f %0d in DECIDE, expected 0 or %0d", data[10:8], short_f));

    // Write ABORT between t + 50 and t + 110. Its write then ends 52 cycles
    // (22 pclk cycles) or more before the decision cycle, which leaves room
    // for the command's crossing into clk.
    wait_until(t + 50);
    write_register(CTRL, ABORT);
    note($sformatf("ABORT written at t + %0d", cycle - t));
    if (cycle > t + 110)
      fail($sformatf("bench: ABORT written at t + %0d, planned by t + 110", cycle - t));
    wait_register(CORE_STATE, 32'hF, IDLE, 20, "ABORT in DECIDE");
    expect_no_ready = 1'b1;
    preroll_request = 1'b1;
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'h0, "FINAL_DELAY after ABORT before the decision cycle");
    expect_register(FINE_RES, 32'h00000700, 32'h0, "FINE_RES f after ABORT before the decision cycle");
    check_no_seed(t, requests_before);

    // attempt 2: START after the decision cycle
    start_acquisition(0);
    write_register(ACQ_LEN, {16'(synthetic_length), 16'd1});
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE of L");
    wait_last_fine(DECIDE_SHORT_L, t);
    requests_before = requests;

    // Write START from t + 420 on. It then ends more than 250 cycles after
    // the decision cycle and more than 400 before the seed is ready.
    wait_until(t + 420);
    active_acq_len = {16'(synthetic_length), 16'd1};
    start_acquisition(0);
    note($sformatf("START written at t + %0d", command_cycle - t));
    if (command_cycle < t + DECISION_CYCLE + 250 || command_cycle > t + SEED_READY - 400)
      fail($sformatf("bench: START written at t + %0d, planned from t + 412 to t + 528", command_cycle - t));
    expect_register(FINAL_DELAY, 32'h00FFFFFF, 32'(short_dfin), "FINAL_DELAY after START after the decision cycle");
    read_register(FINE_RES, data);
    note($sformatf("FINE_RES tau0 %0d f %0d peak %0d after START in DECIDE", data[6:0], data[10:8], data[28:12]));
    if (int'(data[6:0]) != short_tau0 || int'(data[10:8]) != short_f || int'(data[28:12]) != short_peak)
      fail($sformatf("FINE_RES tau0 %0d f %0d peak %0d after START in DECIDE, expected %0d %0d %0d", data[6:0],
                     data[10:8], data[28:12], short_tau0, short_f, short_peak));
    check_no_seed(t, requests_before + 1);

    // attempt 3: an UPDATE of L in FINE, then the walk
    stop = cycle + 40000;
    while (request_number < 2 && cycle < stop)
      @(posedge clk);
    wait_cycles(320);
    write_register(ACQ_LEN, {16'(DECIDE_OTHER_L), 16'd1});
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE of L in FINE");
    expect_register(CORE_STATE, 32'hF, 32'h3, "CORE_STATE after the UPDATE of L");
    steer_stage = STEER_SHORT;
    stop = cycle + 12 * (case_nrx - file_next);
    while (!(steer_stage == STEER_DONE && steer_read_item == 0) && cycle < stop &&
           !(file_mode && file_next >= case_nrx)) begin
      wait_cycles(64);
      if (steer_read_item != 0 && handover_active && handover_j >= steer_read_j) begin
        item = steer_read_item;
        steer_reads();

        // Load CURSOR 5 after the short step. The repeated handovers that
        // follow must keep the CURSOR of START, and so does the model.
        if (item == 1) begin
          write_register(CANCEL_CFG, {case_cancel[31:5], 5'd5});
          write_register(CTRL, UPDATE);
          wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE of CURSOR");
        end
      end
    end
    if (steer_items != 7)
      fail($sformatf("the walk steps stopped at stage %0d, %0d of 7 done", steer_stage, steer_items));

    // end the stream a little after the last step
    if (file_next + 64 < case_nrx)
      case_nrx = file_next + 64;
    finish_stream();
    check_decisions();
    abort_to_idle();
  endtask

  // watchdog
  realtime limit_ms;

  initial begin
    if (!$value$plusargs("limit_ms=%f", limit_ms))
      limit_ms = 60.0;
    #(limit_ms * 1.0e6);
    $display("[%0.0f ns] ERROR watchdog: no verdict after %0.1f ms", $realtime, limit_ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // A plan entry is a case name, optionally followed by the buffer latency,
  // the received spacing and the restart offset.
  function automatic void case_settings(string entry, output string name, output int buffer_latency,
                                        output int spacing, output int restart);
    buffer_latency = 0;
    spacing = 0;
    restart = 0;
    name = entry;
    for (int index = 0; index < entry.len(); index++) begin
      if (entry[index] == " ") begin
        name = entry.substr(0, index - 1);
        void'($sscanf(entry.substr(index + 1, entry.len() - 1), "%d %d %d", buffer_latency, spacing, restart));
        break;
      end
    end
  endfunction

  // main sequence
  string plan [$];
  string name;
  int buffer_latency;
  int spacing;
  int restart;

  // cases of release 1.2.1, folded into the runs above
  `include "pcec_tb_meet.svh"
  `include "pcec_tb_steps.svh"
  `include "pcec_tb_reach.svh"
  `include "pcec_tb_handover.svh"
  `include "pcec_tb_resets.svh"

  // cases of release 1.4
  `include "pcec_tb_bounds.svh"

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_requests = 0;
    rx_valid = 1'b0;
    rx_i = '0;
    rx_q = '0;
    rx_on = 1'b0;
    rx_spacing = 8;
    rx_wait = 0;
    rx_close = 1'b0;
    rx_sample = -1;
    rx_random = 32'h1234567;
    acq_pending = 1'b0;
    file_mode = 1'b0;
    file_next = 0;
    preroll_request = 1'b0;
    close_requests = 0;
    close_offset = 3;
    close_wait = 0;
    rep_latency = 4;
    rep_stall = 1'b0;
    rep_gaps = 1'b0;
    case_nrx = 0;
    case_ntx = 0;
    case_tx_origin = 0;
    case_synthetic = 1'b0;
    synthetic_split = 1'b0;
    rep_cap = NO_CAP;
    pass_from_j = NO_CAP;
    final_dfin = 0;
    command_cycle = 0;
    steer_stage = STEER_OFF;
    steer_p = 0;
    steer_planned = 1'b0;
    steer_dfin = 0;
    steer_underflows = 0;
    steer_release_j = -1;
    steer_read_item = 0;
    steer_read_j = 0;
    steer_items = 0;
    watch_line = -1;
    watch_cycle = -1;
    later_refused = 0;
    steps_from_above = 0;
    expect_state = IDLE;
    expect_error = 0;
    expect_fine = 1'b0;
    expect_bin = 0;
    expect_dfin = 0;
    handover_active = 1'b0;
    handover_j = 0;
    free_window = 1'b0;
    expect_no_ready = 1'b0;
    stall_used = 1'b0;
    request_number = 0;
    requests = 0;
    stale_requests = 0;
    segment = 0;
    acquisition = 0;
    first_transfer_due = 1'b0;
    first_transfer_cycle = 0;
    dly_value_known = 1'b0;
    dly_valid_before = 1'b0;
    reset_edges = 0;
    handover_count = 0;
    output_count = 0;
    ratio_start = RX_WORDS;
    stream_outputs = 0;
    errors = 0;
    latency = -1;
    worst_latency = 0;
    worst_handover = 0;
    worst_cycles_per_output = 0.0;
    irq_events = 1'b0;
    nominal_start = 1'b0;
    check_counts = 1'b1;
    seed_known = 1'b0;
    seed_frequency = 0;
    acq_first = ACQ_START;
    model_segment = -1;
    model_j = 0;
    model_mismatches = 0;
    model_checked = 0;
    steps_checked = 0;
    first_checked = 0;
    walked_total = 0;
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      seeds_known[slot] = 1'b0;
      step_known[slot] = 1'b0;
      step_checked[slot] = 1'b0;
      segment_acquisition[slot] = -1;
      segment_cancel[slot] = 32'h0;
    end
    reset_active_config();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full32";
    $display("[%0.0f ns] %s: clk period %0.3f ns", $realtime, test_name, period_ns);

    // release the resets
    #23.3;
    presetn = 1'b1;
    #31.7;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    rx_on = 1'b1;
    expect_no_ready = 1'b1;
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    wait_register(STATUS, 32'h8, 32'h0, 5, "power-on reset");
    write_register(IRQ_STATUS, 32'h7);
    check_reset_values();
    wait_cycles(200);

    case (test_name)
      "full32": plan = '{"full32"};
      "offsets": plan = '{"offset0", "offset_quarter", "offset_half", "feature_mean", "timing_phase"};
      "bins": plan = '{"bin_first", "bin_last", "lane_dither"};
      "limits": plan = '{"max_kl", "saturate"};
      "workload": plan = '{"workload"};
      "rates": plan = '{"reacquire 1 8 4400", "reacquire 16 9 4400", "reacquire 1 13 4400"};
      "resets": run_resets();
      "errors": run_errors();
      "walk_later": plan = '{"walk_later", "walk_entry"};
      "walk_earlier": plan = '{"walk_earlier", "walk_limit"};
      "walk_upper": plan = '{"walk_upper"};
      "decide": run_decide();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    foreach (plan[step]) begin
      case_settings(plan[step], name, buffer_latency, spacing, restart);
      acquire(name, buffer_latency, spacing, restart);
    end
    meet_cases(test_name);
    step_cases(test_name);
    reach_cases(test_name);
    handover_cases(test_name);
    resets_cases(test_name);
    bound_cases(test_name);
    rx_on = 1'b0;
    drain();

    // report
    note($sformatf("%0d requests, %0d with a stale replica sample; %0d outputs; %0d checked against the model",
                   requests, stale_requests, output_count, model_checked));
    note($sformatf("%0d first tracking steps checked, %0d first 16 cancelled samples weighed", steps_checked,
                   first_checked));
    if (requests > 0 && stale_requests == 0)
      fail("no request met a stale replica sample");
    if (output_count == 0)
      fail("no output");
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (handover_count > 0 && worst_handover > 0)
      $display("FIGURE handover_cycles %0d", worst_handover);
    if (worst_cycles_per_output > 0.0)
      $display("FIGURE cycles_per_output %0.2f", worst_cycles_per_output);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
