// pcec top-level testbench
`timescale 1ns/1ps

module pcec_tb;

  localparam int N_TAPS = pcec_pkg::N_TAPS;
  localparam int ACQ_LEAD = 4;
  localparam int HANDOVER_LEAD = 5;
  localparam int FINE_BACKOFF = 64;
  localparam int TRACK_INTERVAL = 256;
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
  localparam logic [7:0] SEED_GAIN   = 8'h28;
  localparam logic [7:0] CORE_STATE  = 8'h40;
  localparam logic [7:0] COARSE_RES  = 8'h44;
  localparam logic [7:0] FINE_RES    = 8'h48;
  localparam logic [7:0] FINAL_DELAY = 8'h4C;
  localparam logic [7:0] FREQ        = 8'h50;
  localparam logic [7:0] ERR_COUNTS  = 8'h54;

  localparam logic [31:0] ID_VALUE = 32'h50434543;
  localparam logic [31:0] ACQ_CFG_RESET = 32'h18300885;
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
  logic [31:0] case_seed_gain;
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
  int case_latency;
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
  logic [31:0] active_seed_gain;

  task automatic reset_active_config();
    active_acq_cfg = ACQ_CFG_RESET;
    active_base = 32'd68;
    active_cancel = CANCEL_CFG_RESET;
    active_seed_gain = 32'h0;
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

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.62;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.1;
    forever #10.0 pclk = ~pclk;
  end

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
  int requests;
  int stale_requests;
  int segment;
  int acquisition;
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
  logic [31:0] segment_seed_gain [SEGMENTS];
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
    if (record.j == HANDOVER_LEAD && record.check != CHECK_NONE) begin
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
      if (segment_cancel[segment % SEGMENTS][24] && handover_j - HANDOVER_LEAD >= TRACK_INTERVAL)
        record.check = CHECK_NONE;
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
        if (expect_state == ERROR && expect_error == 1)
          fail("fine request after a coarse search that should find no peak");
        if (expect_state != TRACK)
          expected = dly_value;
      end else begin
        expected = 24'(expect_dfin + N_TAPS + 1 - HANDOVER_LEAD);
        note($sformatf("final request %0d before sample %0d", dly_value, next_sample));
        if (!expect_fine)
          fail("final request in a case that should end in an error");
        segment++;
        segment_base[segment % SEGMENTS] = next_sample - int'(dly_value) + case_tx_origin;
        segment_acquisition[segment % SEGMENTS] = acquisition;
        segment_cancel[segment % SEGMENTS] = active_cancel;
        segment_seed_gain[segment % SEGMENTS] = active_seed_gain;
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
  longint tap_re [N_TAPS];
  longint tap_im [N_TAPS];
  longint line_re [RING];
  longint line_im [RING];
  longint error_re [4];
  longint error_im [4];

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
    longint gain;

    slot = number % SEGMENTS;
    cursor = int'(segment_cancel[slot][4:0]);
    f = seed_f[slot];
    gain = longint'($signed(segment_seed_gain[slot][17:0]));
    for (int k = 0; k < N_TAPS; k++) begin
      tap_re[k] = 0;
      tap_im[k] = 0;
    end
    tap_re[cursor] = (gain * (8 - f)) >>> 3;
    if (cursor + 1 < N_TAPS)
      tap_re[cursor + 1] = (gain * f) >>> 3;
    model_segment = number;
    model_j = HANDOVER_LEAD;
    model_rotated = 0;
    model_phase = 0;
  endfunction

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
    model_phase = (model_phase + seed_word[slot]) & 24'hFFFFFF;
    model_rotated++;
  endfunction

  function automatic void model_step(record_t record);
    int newest;
    int mu;
    int index;
    longint sum_re;
    longint sum_im;
    longint e_re;
    longint e_im;
    longint x_re;
    longint x_im;

    if (record.segment != model_segment)
      seed_model(record.segment);
    if (record.j != model_j) begin
      fail($sformatf("model lost its place at j = %0d, expected %0d", record.j, model_j));
      seed_model(record.segment);
      model_j = record.j;
    end
    mu = int'(segment_cancel[model_segment % SEGMENTS][12:8]);

    // rotate the replica up to x(n)
    newest = record.j + N_TAPS + 1 - HANDOVER_LEAD;
    while (model_rotated <= newest)
      rotate_replica();

    // apply the update of e(n - 2)
    if (record.j - 2 >= HANDOVER_LEAD) begin
      e_re = error_re[(record.j - 2) % 4];
      e_im = error_im[(record.j - 2) % 4];
      for (int k = 0; k < N_TAPS; k++) begin
        index = (newest - 2 - k) % RING;
        x_re = line_re[index];
        x_im = line_im[index];
        tap_re[k] = saturate(tap_re[k] + ((e_re * x_re + e_im * x_im) >>> mu), 18);
        tap_im[k] = saturate(tap_im[k] + ((e_im * x_re - e_re * x_im) >>> mu), 18);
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
    error_re[record.j % 4] = e_re;
    error_im[record.j % 4] = e_im;
    model_j++;

    model_checked++;
    if (record.out_i !== 12'(e_re) || record.out_q !== 12'(e_im)) begin
      model_mismatches++;
      if (model_mismatches <= 5)
        fail($sformatf("sample %0d (j = %0d) cancelled to %0d %0d, model %0d %0d", record.sample, record.j,
                       $signed(record.out_i), $signed(record.out_q), e_re, e_im));
    end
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

  // Read the frequency word and timing phase of a new handover for the
  // canceller model, once the block has seeded them.
  task automatic service();
    logic [31:0] data;
    int slot;

    slot = segment % SEGMENTS;
    if (!handover_active || seeds_known[slot] || handover_j < HANDOVER_LEAD + 8 || free_window)
      return;
    for (int earlier = segment - 1; earlier >= 0 && earlier > segment - SEGMENTS; earlier--) begin
      if (segment_acquisition[earlier % SEGMENTS] != acquisition)
        break;
      if (seeds_known[earlier % SEGMENTS]) begin
        seed_word[slot] = seed_word[earlier % SEGMENTS];
        seed_f[slot] = seed_f[earlier % SEGMENTS];
        seeds_known[slot] = 1'b1;
        return;
      end
    end
    read_register(FREQ, data);
    seed_word[slot] = int'(data[23:0]);
    read_register(FINE_RES, data);
    seed_f[slot] = int'(data[10:8]);
    seeds_known[slot] = 1'b1;
    seed_frequency = seed_word[slot];
    seed_known = 1'b1;
    note($sformatf("handover seeds: frequency word %0d, f %0d", seed_word[slot], seed_f[slot]));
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

  // case files
  task automatic load_case(string name);
    string folder;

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
    case_seed_gain = params[8];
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
    write_register(SEED_GAIN, case_seed_gain);
    write_register(IRQ_ENABLE, 32'h3);
    expect_register(ACQ_CFG, 32'hFFFF0FF7, case_acq_cfg, "ACQ_CFG");
    expect_register(ACQ_LEN, 32'hFFFFFFFF, case_acq_len, "ACQ_LEN");
    expect_register(BASE_DELAY, 32'h00FFFFFF, case_base, "BASE_DELAY");
    expect_register(SHIFTS, 32'h001F1FFF, case_shifts, "SHIFTS");
    expect_register(CANCEL_CFG, 32'h011F1F1F, case_cancel, "CANCEL_CFG");
    expect_register(SEED_GAIN, 32'h0003FFFF, case_seed_gain, "SEED_GAIN");
    write_register(CTRL, UPDATE);
    wait_register(STATUS, 32'h4, 32'h0, 20, "UPDATE");
    active_acq_cfg = case_acq_cfg;
    active_base = case_base;
    active_cancel = case_cancel;
    active_seed_gain = case_seed_gain;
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
    ratio_start = case_nrx - case_nrx / 4;
    ratio_received = 0.0;
    ratio_cancelled = 0.0;
    stream_outputs = 0;
    write_register(CTRL, command);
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
      expect_register(FINAL_DELAY, 32'h00FFFFFF, expect_dfin, "FINAL_DELAY");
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
      if (dly_value !== 24'(expect_dfin + N_TAPS + 1 - HANDOVER_LEAD))
        fail($sformatf("dly_value %0d after the final request", dly_value));
    end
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
    expect_register(SEED_GAIN, 32'hFFFFFFFF, 32'h0, "SEED_GAIN reset value");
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
    write_register(SEED_GAIN, 32'h10000);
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
    finish_stream();
    check_decisions();
    abort_to_idle();

    // access unmapped and read-only addresses
    read_register(8'h3C, data, 1'b1);
    if (data !== 32'h0)
      fail($sformatf("unmapped read gave %h", data));
    write_register(8'h3C, 32'hFFFFFFFF, 1'b1);
    write_register(ID, 32'h0, 1'b1);
    write_register(COARSE_RES, 32'h0, 1'b1);
    expect_register(ID, 32'hFFFFFFFF, ID_VALUE, "ID");

    // check that test mode takes presetn straight to the registers
    test_mode = 1'b1;
    note("test mode on");
    wait_cycles(8);
    write_register(SEED_GAIN, 32'h00001234);
    expect_register(SEED_GAIN, 32'h0003FFFF, 32'h00001234, "SEED_GAIN in test mode");
    @(negedge pclk);
    presetn = 1'b0;
    #30;
    presetn = 1'b1;
    @(posedge pclk);
    expect_register(SEED_GAIN, 32'h0003FFFF, 32'h0, "SEED_GAIN after presetn in test mode");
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
    for (int slot = 0; slot < SEGMENTS; slot++) begin
      seeds_known[slot] = 1'b0;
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
      "offsets": plan = '{"offset0", "offset_quarter", "offset_half", "feature_mean"};
      "bins": plan = '{"bin_first", "bin_last"};
      "limits": plan = '{"max_kl", "saturate"};
      "workload": plan = '{"workload"};
      "rates": plan = '{"reacquire 1 8 4400", "reacquire 16 9 4400", "reacquire 1 13 4400"};
      "resets": run_resets();
      "errors": run_errors();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    foreach (plan[step]) begin
      case_settings(plan[step], name, buffer_latency, spacing, restart);
      acquire(name, buffer_latency, spacing, restart);
    end
    rx_on = 1'b0;
    drain();

    // report
    note($sformatf("%0d requests, %0d with a stale replica sample; %0d outputs; %0d checked against the model",
                   requests, stale_requests, output_count, model_checked));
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
