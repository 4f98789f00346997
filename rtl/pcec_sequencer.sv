// Acquisition and tracking sequencer

module pcec_sequencer
  import pcec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  config_t active_config,
  output config_t cfg,
  input  logic cmd_start,
  input  logic cmd_abort,
  input  logic smp_valid,
  input  logic smp_drop,
  output logic rep_enable,
  output logic rep_flush,
  output logic rep_pop,
  input  logic head_valid,
  output logic dly_valid,
  output logic [23:0] dly_value,
  output logic feat_clear,
  output logic feat_in_valid,
  output logic corr_clear,
  output logic corr_fine,
  input  logic corr_accumulating,
  input  logic coarse_done,
  input  logic [16:0] coarse_peak_mag,
  input  logic [10:0] coarse_peak_bin,
  input  logic [27:0] coarse_mag_sum,
  input  logic fine_last,
  input  logic fine_done,
  output logic corr_rd_req,
  output logic [6:0] corr_rd_tau,
  input  logic corr_rd_valid,
  input  logic [15:0] corr_rd_i,
  input  logic [15:0] corr_rd_q,
  input  logic corr_saturated,
  output logic seed_start,
  output logic seed_stop,
  output logic [6:0] seed_tau,
  input  logic seed_ready,
  input  logic [17:0] seed_gain_i,
  input  logic [17:0] seed_gain_q,
  output logic line_push,
  output logic nco_load,
  output logic seed_load,
  output logic [2:0] seed_frac,
  output logic cancel_on,
  input  logic [23:0] track_frequency,
  input  logic walk_step,
  input  logic walk_later,
  input  logic walk_hold,
  input  logic walk_second,
  input  logic [17:0] walk_status,
  output logic walk_allow_later,
  output logic walk_allow_earlier,
  output logic tracking,
  output logic start_waiting,
  output status_t status,
  output logic event_track,
  output logic event_error
);

  // request phases
  localparam logic [2:0] REQUEST_NONE = 3'd0;
  localparam logic [2:0] REQUEST_DRAIN = 3'd1;
  localparam logic [2:0] REQUEST_HOLD = 3'd2;
  localparam logic [2:0] REQUEST_SEND = 3'd3;
  localparam logic [2:0] REQUEST_SETTLE = 3'd4;

  // decision steps
  localparam logic [3:0] STEP_STREAM = 4'd0;
  localparam logic [3:0] STEP_MULTIPLY = 4'd1;
  localparam logic [3:0] STEP_COMPARE = 4'd2;
  localparam logic [3:0] STEP_READ = 4'd3;
  localparam logic [3:0] STEP_LOAD = 4'd4;
  localparam logic [3:0] STEP_DIVIDE = 4'd6;
  localparam logic [3:0] STEP_DELAY = 4'd7;
  localparam logic [3:0] STEP_SEED = 4'd8;

  // request offsets
  localparam logic [23:0] ACQUIRE_OFFSET = 24'(ACQ_LEAD);
  localparam logic [23:0] FINE_OFFSET = 24'(FINE_BACKOFF + ACQ_LEAD);
  localparam logic [23:0] FINAL_OFFSET = 24'(N_TAPS + 1 - HANDOVER_LEAD);
  localparam logic [4:0] FILL_LENGTH = 5'(LINE_DEPTH);
  localparam logic [2:0] FEATURE_START = 3'(ACQ_LEAD);
  localparam logic [2:0] CANCEL_START = 3'(HANDOVER_LEAD);

  logic [2:0] state;
  logic [2:0] request_phase;
  logic [3:0] step;
  logic [2:0] step_count;
  logic [2:0] sample_index;
  logic [4:0] fill_count;
  logic start_pending;
  logic abort_pending;
  logic [3:0] error_code;
  logic mag_valid;

  // Clock gates stay open during reset, so gated registers also take their reset values on clock edges.
  logic in_reset;

  assign in_reset = ~rst_n;

  // state decode
  logic in_idle;
  logic in_fill;
  logic in_coarse;
  logic in_fine;
  logic in_decide;
  logic in_handover;
  logic in_track;
  logic in_error;
  logic running;

  assign in_idle = state == STATE_IDLE[2:0];
  assign in_fill = state == STATE_FILL[2:0];
  assign in_coarse = state == STATE_COARSE[2:0];
  assign in_fine = state == STATE_FINE[2:0];
  assign in_decide = state == STATE_DECIDE[2:0];
  assign in_handover = state == STATE_HANDOVER[2:0];
  assign in_track = state == STATE_TRACK[2:0];
  assign tracking = in_track;
  assign in_error = state == STATE_ERROR[2:0];
  assign running = request_phase == REQUEST_NONE;

  // commands, taken between requests
  logic take_start;
  logic take_abort;
  logic take_command;
  logic start_wanted;

  assign start_wanted = cmd_start | (start_pending & ~cmd_abort);
  assign take_start = running & start_wanted;
  assign take_abort = running & ~start_wanted & (cmd_abort | abort_pending);
  assign take_command = take_start | take_abort;
  assign start_waiting = start_pending;

  // Take the acquisition fields at START, so that an UPDATE during an
  // acquisition first applies to the next one. The tracking fields stay live.
  logic start_clk;
  acquisition_t acquisition;

  pcec_icg u_start_gate (
    .clk(clk),
    .enable(take_start | in_reset),
    .scan_en(scan_en),
    .gclk(start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      acquisition <= acquisition_fields(CONFIG_RESET);
    end else begin
      acquisition <= acquisition_fields(active_config);
    end
  end

  // configuration in effect
  always_comb begin
    cfg = active_config;
    cfg.frame_log2 = acquisition.frame_log2;
    cfg.coarse_pshift = acquisition.coarse_pshift;
    cfg.fine_pshift = acquisition.fine_pshift;
    cfg.coarse_thr = acquisition.coarse_thr;
    cfg.fine_thr = acquisition.fine_thr;
    cfg.coarse_k = acquisition.coarse_k;
    cfg.fine_l = acquisition.fine_l;
    cfg.base_delay = acquisition.base_delay;
    cfg.rx_dshift = acquisition.rx_dshift;
    cfg.rep_dshift = acquisition.rep_dshift;
    cfg.rx_fshift = acquisition.rx_fshift;
    cfg.rep_fshift = acquisition.rep_fshift;
    cfg.cursor = acquisition.cursor;
  end

  // replica use per received sample
  logic streaming;
  logic feed;
  logic acquire_underflow;
  logic fill_done;
  logic fill_push;
  logic track_pop;
  logic handover_sample;
  logic handover_underflow;
  logic track_underflow;
  logic underflow;

  assign streaming = running & step == STEP_STREAM & (in_fill | in_coarse | in_fine) & sample_index >= FEATURE_START;
  assign feed = streaming & smp_valid & head_valid;
  assign acquire_underflow = streaming & smp_valid & ~head_valid;
  assign fill_done = fill_count == FILL_LENGTH;
  assign fill_push = in_handover & running & ~fill_done & head_valid;
  assign track_pop = in_track & ((smp_valid & head_valid & ~walk_hold) | walk_second);
  assign handover_sample = in_handover & running & smp_valid & sample_index == CANCEL_START;
  assign handover_underflow = handover_sample & ~fill_done;
  assign track_underflow = in_track & smp_valid & ~head_valid & ~walk_hold;
  assign underflow = acquire_underflow | handover_underflow | track_underflow;

  assign feat_in_valid = feed;
  assign line_push = fill_push | track_pop;
  assign rep_pop = feed | line_push;

  // A sample without its replica must pass through, so cancel_on follows head_valid in the same cycle.
  assign cancel_on = (in_handover & running & sample_index == CANCEL_START & fill_done) | (in_track & (head_valid | ~smp_valid | walk_hold));

  // request strobes
  logic request_send;

  assign request_send = request_phase == REQUEST_HOLD;
  assign rep_flush = dly_valid;
  assign feat_clear = dly_valid & (in_fill | in_fine);
  assign corr_clear = dly_valid & (in_fill | in_fine);
  assign nco_load = dly_valid & in_handover;
  assign seed_load = dly_valid & in_handover;

  // serial multiplier
  logic [7:0] multiplier;
  logic [19:0] multiplicand;
  logic [27:0] product;
  logic multiply_load;
  logic multiply_run;
  logic [7:0] load_multiplier;
  logic [19:0] load_multiplicand;
  logic [3:0] coarse_shift;
  logic [19:0] coarse_mean;

  // readout results
  logic [23:0] magnitude_sum;
  logic [16:0] peak_magnitude;
  logic [16:0] minus_magnitude;
  logic [16:0] plus_magnitude;
  logic [6:0] peak_tau;

  // coarse result
  logic [10:0] coarse_bin;
  logic [16:0] coarse_peak;
  logic coarse_capture;

  assign coarse_capture = in_coarse & running & step == STEP_STREAM & coarse_done & ~acquire_underflow & ~take_command;
  assign coarse_shift = {1'b0, cfg.frame_log2} + 4'd6;
  assign coarse_mean = 20'(coarse_mag_sum >> coarse_shift);
  assign multiply_load = coarse_capture | (in_decide & step == STEP_LOAD);
  assign multiply_run = step == STEP_MULTIPLY;
  assign load_multiplier = in_coarse ? cfg.coarse_thr : cfg.fine_thr;
  assign load_multiplicand = in_coarse ? coarse_mean : {3'b000, magnitude_sum[23:7]};

  // threshold test
  logic [16:0] compared_peak;
  logic threshold_pass;

  assign compared_peak = in_coarse ? coarse_peak : peak_magnitude;
  assign threshold_pass = {7'd0, compared_peak, 4'd0} >= product;

  // received samples since the last fine sample, held at their maximum
  localparam logic [7:0] HANDOVER_SAMPLE = 8'(DECIDE_SAMPLES - 1);

  logic [7:0] decide_samples;
  logic handover_due;

  // Stop the control and readout registers in IDLE, TRACK and ERROR while no
  // command, underflow, strobe, count or readout is due. step_count and mag
  // then stop as well. Nothing sees that, because every step that reads
  // step_count clears it on entry and mag is read only with mag_valid.
  logic quiet;
  logic control_clk;

  assign quiet = running & (in_idle | in_track | in_error);

  pcec_icg u_control_gate (
    .clk(clk),
    .enable(~quiet | cmd_start | cmd_abort | start_pending | abort_pending | track_underflow | event_track | event_error
            | dly_valid | (sample_index != 3'd7) | (decide_samples != 8'hff) | fine_last | corr_rd_req | mag_valid
            | in_reset),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_samples <= '0;
    end else if (fine_last) begin
      decide_samples <= '0;
    end else if (smp_valid && decide_samples != 8'hff) begin
      decide_samples <= decide_samples + 8'd1;
    end
  end

  // The final request follows the 144th sample after the last fine sample.
  assign handover_due = seed_ready & smp_valid & (decide_samples >= HANDOVER_SAMPLE);

  // divider result
  logic [2:0] quotient;
  logic frac_negative;
  logic frac_zero;
  logic [2:0] frac_size;
  logic frac_below;

  assign frac_size = quotient[2] ? 3'd4 : {1'b0, quotient[1:0]};
  assign frac_below = frac_negative & ~frac_zero & frac_size != 3'd0;

  // step sequencing
  logic readout_done;
  logic [6:0] mag_tau;

  assign readout_done = mag_valid & mag_tau == 7'd127;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE[2:0];
      request_phase <= REQUEST_NONE;
      step <= STEP_STREAM;
      step_count <= '0;
      start_pending <= 1'b0;
      abort_pending <= 1'b0;
      error_code <= ERROR_NONE;
      rep_enable <= 1'b0;
      dly_valid <= 1'b0;
      corr_fine <= 1'b0;
      event_track <= 1'b0;
      event_error <= 1'b0;
    end else begin
      event_track <= 1'b0;
      event_error <= 1'b0;
      dly_valid <= 1'b0;
      step_count <= step_count + 3'd1;

      // hold commands until the request under way is sent
      if (cmd_start) begin
        start_pending <= 1'b1;
      end else if (cmd_abort) begin
        start_pending <= 1'b0;
      end
      if (cmd_abort) begin
        abort_pending <= 1'b1;
      end
      if (take_command) begin
        start_pending <= 1'b0;
        abort_pending <= 1'b0;
      end

      // advance a request
      case (request_phase)
        REQUEST_DRAIN: begin
          request_phase <= REQUEST_HOLD;
        end
        REQUEST_HOLD: begin
          request_phase <= REQUEST_SEND;
          dly_valid <= 1'b1;
          if (in_fill | in_fine) begin
            corr_fine <= in_fine;
          end
        end
        REQUEST_SEND: begin
          request_phase <= REQUEST_SETTLE;
          rep_enable <= 1'b1;
        end
        REQUEST_SETTLE: begin
          request_phase <= REQUEST_NONE;
        end
        default: begin
        end
      endcase

      if (take_start) begin
        state <= STATE_FILL[2:0];
        request_phase <= REQUEST_DRAIN;
        step <= STEP_STREAM;
        error_code <= ERROR_NONE;
        rep_enable <= 1'b0;
      end else if (take_abort) begin
        state <= STATE_IDLE[2:0];
        step <= STEP_STREAM;
        rep_enable <= 1'b0;
      end else if (running) begin
        case (state)
          STATE_FILL[2:0]: begin
            if (acquire_underflow) begin
              state <= STATE_ERROR[2:0];
              error_code <= ERROR_UNDERFLOW;
              rep_enable <= 1'b0;
              event_error <= 1'b1;
            end else if (corr_accumulating) begin
              state <= STATE_COARSE[2:0];
            end
          end

          STATE_COARSE[2:0]: begin
            if (acquire_underflow) begin
              state <= STATE_ERROR[2:0];
              error_code <= ERROR_UNDERFLOW;
              rep_enable <= 1'b0;
              event_error <= 1'b1;
            end else if (step == STEP_STREAM && coarse_done && corr_saturated) begin
              state <= STATE_ERROR[2:0];
              error_code <= ERROR_SATURATION;
              rep_enable <= 1'b0;
              event_error <= 1'b1;
            end else if (step == STEP_STREAM && coarse_done) begin
              step <= STEP_MULTIPLY;
              step_count <= '0;
            end else if (step == STEP_MULTIPLY && step_count == 3'd7) begin
              step <= STEP_COMPARE;
            end else if (step == STEP_COMPARE && threshold_pass) begin
              state <= STATE_FINE[2:0];
              request_phase <= REQUEST_DRAIN;
              step <= STEP_STREAM;
              rep_enable <= 1'b0;
            end else if (step == STEP_COMPARE) begin
              state <= STATE_ERROR[2:0];
              error_code <= ERROR_NO_COARSE_PEAK;
              rep_enable <= 1'b0;
              event_error <= 1'b1;
            end
          end

          STATE_FINE[2:0]: begin
            if (acquire_underflow) begin
              state <= STATE_ERROR[2:0];
              error_code <= ERROR_UNDERFLOW;
              rep_enable <= 1'b0;
              event_error <= 1'b1;
            end else if (fine_done && corr_saturated) begin
              state <= STATE_ERROR[2:0];
              error_code <= ERROR_SATURATION;
              rep_enable <= 1'b0;
              event_error <= 1'b1;
            end else if (fine_done) begin
              state <= STATE_DECIDE[2:0];
              step <= STEP_READ;
            end
          end

          STATE_DECIDE[2:0]: begin
            case (step)
              STEP_READ: begin
                if (readout_done) begin
                  step <= STEP_LOAD;
                end
              end
              STEP_LOAD: begin
                step <= STEP_MULTIPLY;
                step_count <= '0;
              end
              STEP_MULTIPLY: begin
                if (step_count == 3'd7) begin
                  step <= STEP_COMPARE;
                end
              end
              STEP_COMPARE: begin
                if (threshold_pass) begin
                  step <= STEP_DIVIDE;
                  step_count <= '0;
                end else begin
                  state <= STATE_ERROR[2:0];
                  step <= STEP_STREAM;
                  error_code <= ERROR_NO_FINE_PEAK;
                  rep_enable <= 1'b0;
                  event_error <= 1'b1;
                end
              end
              STEP_DIVIDE: begin
                if (step_count == 3'd3) begin
                  step <= STEP_DELAY;
                end
              end
              STEP_DELAY: begin
                step <= STEP_SEED;
              end
              STEP_SEED: begin
                if (handover_due) begin
                  state <= STATE_HANDOVER[2:0];
                  request_phase <= REQUEST_DRAIN;
                  step <= STEP_STREAM;
                  rep_enable <= 1'b0;
                end
              end
              default: begin
              end
            endcase
          end

          STATE_HANDOVER[2:0]: begin
            if (handover_underflow) begin
              request_phase <= REQUEST_DRAIN;
              rep_enable <= 1'b0;
            end else if (handover_sample) begin
              state <= STATE_TRACK[2:0];
              event_track <= 1'b1;
            end
          end

          STATE_TRACK[2:0]: begin
            if (track_underflow) begin
              state <= STATE_HANDOVER[2:0];
              request_phase <= REQUEST_DRAIN;
              rep_enable <= 1'b0;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // received samples since the request, and the handover fill
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= '0;
      fill_count <= '0;
    end else if (request_send) begin
      sample_index <= '0;
      fill_count <= '0;
    end else begin
      if (running && smp_valid && sample_index != 3'd7) begin
        sample_index <= sample_index + 3'd1;
      end
      if (fill_push) begin
        fill_count <= fill_count + 5'd1;
      end
    end
  end

  // One adder serves the request value, the coarse delay and the final delay, which are never due in one cycle.
  logic dly_clk;
  logic [23:0] coarse_delay;
  logic [23:0] final_delay;
  logic [23:0] bin_offset;
  logic signed [9:0] final_offset;
  logic [23:0] delay_base;
  logic [23:0] delay_offset;
  logic [23:0] delay_sum;

  always_comb begin
    if ((request_send & in_fine) | in_decide) begin
      delay_base = coarse_delay;
    end else if ((request_send & in_handover) | in_track) begin
      delay_base = final_delay;
    end else begin
      delay_base = cfg.base_delay;
    end
    if (request_send & in_fine) begin
      delay_offset = -FINE_OFFSET;
    end else if (request_send & in_handover) begin
      delay_offset = FINAL_OFFSET;
    end else if (request_send) begin
      delay_offset = -ACQUIRE_OFFSET;
    end else if (in_coarse) begin
      delay_offset = bin_offset;
    end else if (in_track) begin
      delay_offset = walk_later ? 24'd1 : 24'hFFFFFF;
    end else begin
      delay_offset = 24'(final_offset);
    end
  end

  assign delay_sum = delay_base + delay_offset;

  pcec_icg u_dly_gate (
    .clk(clk),
    .enable(request_send | in_reset),
    .scan_en(scan_en),
    .gclk(dly_clk)
  );

  always_ff @(posedge dly_clk or negedge rst_n) begin
    if (!rst_n) begin
      dly_value <= '0;
    end else begin
      dly_value <= delay_sum;
    end
  end

  // coarse peak and bin
  logic coarse_clk;

  pcec_icg u_coarse_gate (
    .clk(clk),
    .enable(coarse_capture | in_reset),
    .scan_en(scan_en),
    .gclk(coarse_clk)
  );

  always_ff @(posedge coarse_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_bin <= '0;
      coarse_peak <= '0;
    end else begin
      coarse_bin <= coarse_peak_bin;
      coarse_peak <= coarse_peak_mag;
    end
  end

  // coarse delay
  logic coarse_delay_clk;
  logic coarse_pass;

  assign coarse_pass = in_coarse & running & step == STEP_COMPARE & threshold_pass & ~take_command;
  assign bin_offset = {13'd0, coarse_bin} << ({1'b0, cfg.frame_log2} + 4'd1);

  pcec_icg u_coarse_delay_gate (
    .clk(clk),
    .enable(coarse_pass | in_reset),
    .scan_en(scan_en),
    .gclk(coarse_delay_clk)
  );

  always_ff @(posedge coarse_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_delay <= '0;
    end else begin
      coarse_delay <= delay_sum;
    end
  end

  // threshold product, one multiplier bit a cycle
  logic multiply_clk;

  pcec_icg u_multiply_gate (
    .clk(clk),
    .enable(multiply_load | multiply_run | in_reset),
    .scan_en(scan_en),
    .gclk(multiply_clk)
  );

  always_ff @(posedge multiply_clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplier <= '0;
      multiplicand <= '0;
      product <= '0;
    end else if (multiply_load) begin
      multiplier <= load_multiplier;
      multiplicand <= load_multiplicand;
      product <= '0;
    end else begin
      multiplier <= {multiplier[6:0], 1'b0};
      product <= {product[26:0], 1'b0} + (multiplier[7] ? {8'd0, multiplicand} : 28'd0);
    end
  end

  // fine readout requests
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_rd_req <= 1'b0;
      corr_rd_tau <= '0;
    end else if (take_command) begin
      corr_rd_req <= 1'b0;
    end else if (in_fine && running && step == STEP_STREAM && fine_done && !acquire_underflow && !corr_saturated) begin
      corr_rd_req <= 1'b1;
      corr_rd_tau <= '0;
    end else if (in_decide && step == STEP_READ && corr_rd_req) begin
      corr_rd_req <= corr_rd_tau != 7'd127;
      corr_rd_tau <= corr_rd_tau + 7'd1;
    end else begin
      corr_rd_req <= 1'b0;
    end
  end

  // readout magnitudes
  logic [15:0] abs_i;
  logic [15:0] abs_q;
  logic [15:0] larger;
  logic [14:0] smaller_half;
  logic [16:0] mag;

  assign abs_i = corr_rd_i[15] ? 16'(-corr_rd_i) : corr_rd_i;
  assign abs_q = corr_rd_q[15] ? 16'(-corr_rd_q) : corr_rd_q;
  assign larger = abs_i >= abs_q ? abs_i : abs_q;
  assign smaller_half = abs_i >= abs_q ? abs_q[15:1] : abs_i[15:1];

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag <= '0;
    end else begin
      mag_valid <= in_decide & step == STEP_READ & corr_rd_valid;
      mag <= {1'b0, larger} + {2'b00, smaller_half};
    end
  end

  // peak, neighbours and sum over the 128 sums
  logic readout_clk;
  logic [16:0] previous_magnitude;
  logic plus_wanted;
  logic first_tau;
  logic new_peak;

  assign first_tau = mag_tau == 7'd0;
  assign new_peak = first_tau | (mag > peak_magnitude);

  pcec_icg u_readout_gate (
    .clk(clk),
    .enable(mag_valid | in_reset),
    .scan_en(scan_en),
    .gclk(readout_clk)
  );

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_sum <= '0;
      peak_magnitude <= '0;
      minus_magnitude <= '0;
      plus_magnitude <= '0;
      previous_magnitude <= '0;
      peak_tau <= '0;
    end else begin
      magnitude_sum <= (first_tau ? 24'd0 : magnitude_sum) + {7'd0, mag};
      previous_magnitude <= mag;
      if (new_peak) begin
        peak_magnitude <= mag;
        peak_tau <= mag_tau;
        minus_magnitude <= first_tau ? 17'd0 : previous_magnitude;
        plus_magnitude <= '0;
      end else if (plus_wanted) begin
        plus_magnitude <= mag;
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_tau <= '0;
      plus_wanted <= 1'b0;
    end else if (in_fine) begin
      mag_tau <= '0;
      plus_wanted <= 1'b0;
    end else if (mag_valid) begin
      mag_tau <= mag_tau + 7'd1;
      plus_wanted <= new_peak & ~readout_done;
    end
  end

  // timing phase: num = 8 (m+ - m-), den = 2 (2 m0 - m- - m+), quotient of (2 |num| + den) / (2 den)
  logic signed [17:0] neighbour_difference;
  logic signed [18:0] curvature;
  logic divide_load;
  logic divide_run;

  assign neighbour_difference = signed'({1'b0, plus_magnitude}) - signed'({1'b0, minus_magnitude});
  assign curvature = signed'({1'b0, peak_magnitude, 1'b0}) - signed'({2'b00, minus_magnitude}) - signed'({2'b00, plus_magnitude});
  assign divide_load = in_decide & step == STEP_COMPARE & threshold_pass;
  assign divide_run = in_decide & step == STEP_DIVIDE;

  // The first divide cycle adds 2 |num| to den, so the load path holds one subtraction only.
  // Three restoring steps then take quotient bits of weight 4, 2 and 1.
  logic divide_clk;
  logic [23:0] remainder;
  logic [23:0] divisor;
  logic remainder_covers;

  assign remainder_covers = remainder >= divisor;

  pcec_icg u_divide_gate (
    .clk(clk),
    .enable(divide_load | divide_run | in_reset),
    .scan_en(scan_en),
    .gclk(divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
      frac_negative <= 1'b0;
      frac_zero <= 1'b0;
    end else if (divide_load) begin
      remainder <= {4'd0, curvature, 1'b0};
      divisor <= {{2{neighbour_difference[17]}}, neighbour_difference, 4'd0};
      quotient <= '0;
      frac_negative <= neighbour_difference[17];
      frac_zero <= neighbour_difference == 18'sd0 || curvature <= 19'sd0;
    end else if (step_count == 3'd0) begin
      remainder <= divisor[23] ? remainder - divisor : remainder + divisor;
      divisor <= {remainder[20:0], 3'b000};
    end else begin
      remainder <= remainder_covers ? remainder - divisor : remainder;
      divisor <= {1'b0, divisor[23:1]};
      quotient <= {quotient[1:0], remainder_covers};
    end
  end

  // final delay and timing phase
  logic final_clk;
  logic final_load;
  logic [2:0] frac_eighths;
  logic [2:0] fine_frac;

  assign final_load = in_decide & step == STEP_DELAY & ~take_command;
  assign frac_eighths = frac_zero ? 3'd0 : (frac_below ? 3'(4'd8 - {1'b0, frac_size}) : frac_size);
  assign final_offset = signed'({3'd0, peak_tau}) - 10'sd64 - (frac_below ? 10'sd1 : 10'sd0) - signed'({5'd0, cfg.cursor});

  pcec_icg u_final_gate (
    .clk(clk),
    .enable(final_load | (in_track & walk_step) | in_reset),
    .scan_en(scan_en),
    .gclk(final_clk)
  );

  always_ff @(posedge final_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_delay <= '0;
      fine_frac <= '0;
    end else if (final_load) begin
      final_delay <= delay_sum;
      fine_frac <= frac_eighths;
    end else begin
      final_delay <= delay_sum;
    end
  end

  // Refuse only a step that leaves the delays of the coarse search, BASE to BASE + S N - 1, or moves
  // further outside them. The acquired Dint can lie up to 64 samples outside, and may walk back in.
  logic [23:0] walk_position;
  logic [23:0] walk_span;

  assign walk_position = final_delay + 24'(cfg.cursor) - cfg.base_delay;
  assign walk_span = 24'd1 << (5'({cfg.frame_log2, 1'b0}) + 5'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_allow_later <= 1'b0;
      walk_allow_earlier <= 1'b0;
    end else begin
      walk_allow_later <= $signed(walk_position) < $signed(walk_span - 24'd1);
      walk_allow_earlier <= $signed(walk_position) >= 24'sd1;
    end
  end

  assign seed_frac = fine_frac;

  // start the seed with the delay of the main echo from Df
  assign seed_start = final_load;

  // A START or ABORT stops the seed, so that it neither reads the banks nor changes SEED_I and SEED_Q later.
  assign seed_stop = take_command;
  assign seed_tau = peak_tau - {6'd0, frac_below};

  // error counters, saturating
  logic drops_clk;
  logic underflows_clk;
  logic [15:0] rx_drops;
  logic [15:0] underflows;

  pcec_icg u_drops_gate (
    .clk(clk),
    .enable((smp_drop & ~&rx_drops) | in_reset),
    .scan_en(scan_en),
    .gclk(drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_drops <= '0;
    end else begin
      rx_drops <= rx_drops + 16'd1;
    end
  end

  pcec_icg u_underflows_gate (
    .clk(clk),
    .enable((underflow & ~&underflows) | in_reset),
    .scan_en(scan_en),
    .gclk(underflows_clk)
  );

  always_ff @(posedge underflows_clk or negedge rst_n) begin
    if (!rst_n) begin
      underflows <= '0;
    end else begin
      underflows <= underflows + 16'd1;
    end
  end

  // published status
  assign status.state = {1'b0, state};
  assign status.error_code = error_code;
  assign status.saturation = corr_saturated;
  assign status.coarse_bin = coarse_bin;
  assign status.coarse_peak = coarse_peak;
  assign status.fine_tau = peak_tau;
  assign status.fine_frac = fine_frac;
  assign status.fine_peak = peak_magnitude;
  assign status.final_delay = final_delay;
  assign status.frequency = track_frequency;
  assign status.rx_drops = rx_drops;
  assign status.underflows = underflows;
  assign status.seed_i = seed_gain_i;
  assign status.seed_q = seed_gain_q;
  assign status.walk = walk_status;

endmodule
