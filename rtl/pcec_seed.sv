// Frequency and gain seed

module pcec_seed
  import pcec_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic stop,
  input  logic [6:0] tau,
  input  logic [15:0] fine_l,
  input  logic [4:0] cursor,
  output logic raw_rd,
  output logic [8:0] raw_rd_rx_addr,
  output logic [8:0] raw_rd_rep_addr,
  input  logic [11:0] seed_rx_i,
  input  logic [11:0] seed_rx_q,
  input  logic [9:0] seed_rep_i,
  input  logic [9:0] seed_rep_q,
  output logic ready,
  output logic [23:0] word,
  output logic [17:0] gain_i,
  output logic [17:0] gain_q
);

  localparam int WINDOW = SEED_BLOCKS << SEED_BLOCK_LOG2;
  localparam logic [8:0] LAST_SAMPLE = 9'(WINDOW - 1);
  localparam logic [2:0] LAST_BLOCK = 3'(SEED_BLOCKS - 1);

  // The window ends with the last fine sample n = E - 1, whose raw samples
  // stand at address 511, so window sample j is at j + 512 - WINDOW.
  localparam logic [8:0] WINDOW_BASE = 9'(512 - WINDOW);

  // twice the samples from the middle of the last block to the handover pairing
  localparam int HALF_BASE = 2 * DECIDE_SAMPLES + 2 * HANDOVER_LEAD + 63 - 2 * N_TAPS;

  // tail steps
  localparam logic [2:0] TAIL_IDLE = 3'd0;
  localparam logic [2:0] TAIL_DIVIDE_I = 3'd1;
  localparam logic [2:0] TAIL_DIVIDE_Q = 3'd2;
  localparam logic [2:0] TAIL_ADVANCE = 3'd3;
  localparam logic [2:0] TAIL_TURN = 3'd4;
  localparam logic [2:0] TAIL_ROTATE = 3'd5;

  // Clock gates stay open during reset, so gated registers also take their reset values on clock edges.
  logic in_reset;

  assign in_reset = ~rst_n;

  // unit clock, gated while the seed rests
  logic unit_clk;

  // issue one read a sample, every 2 cycles, or 3 in the last block
  logic reading;
  logic [8:0] sample;
  logic [1:0] beat;
  logic [2:0] block;
  logic last_beat;

  assign block = sample[8:6];
  assign last_beat = beat == ((block == LAST_BLOCK) ? 2'd2 : 2'd1);
  assign raw_rd = reading & (beat == 2'd0);
  assign raw_rd_rx_addr = sample + WINDOW_BASE;
  assign raw_rd_rep_addr = sample + WINDOW_BASE - {2'd0, tau};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      sample <= '0;
      beat <= '0;
    end else if (stop) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
      sample <= '0;
      beat <= '0;
    end else if (reading) begin
      if (last_beat) begin
        beat <= '0;
        sample <= sample + 9'd1;
        reading <= sample != LAST_SAMPLE;
      end else begin
        beat <= beat + 2'd1;
      end
    end
  end

  // With L below 80 the window reaches back before the fine phase, whose
  // samples count as 0: n = j + 128 + 4 L - 320 there.
  localparam int SHORT_PASS = (WINDOW + FINE_HYPOTHESES - 1 - FINE_WARMUP + 3) / 4;

  logic short_pass;
  logic signed [10:0] window_start;
  logic signed [10:0] rx_index;
  logic signed [10:0] rep_index;
  logic rx_before;
  logic rep_before;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      short_pass <= 1'b0;
      window_start <= '0;
    end else if (start) begin
      short_pass <= fine_l < 16'(SHORT_PASS);
      window_start <= signed'({2'd0, fine_l[6:0], 2'd0}) + 11'(FINE_WARMUP - WINDOW);
    end
  end

  assign rx_index = window_start + signed'({2'd0, sample});
  assign rep_index = rx_index - signed'({4'd0, tau});
  assign rx_before = short_pass & rx_index[10];
  assign rep_before = short_pass & rep_index[10];

  // The read data arrives 4 cycles after the read, so the products follow the
  // reads through a 4-stage tag pipeline. A stop empties it, so that no block
  // completes and no result is stored after a START or ABORT.
  logic [3:0] op_valid;
  logic [3:0][1:0] op_beat;
  logic [3:0] op_first;
  logic [3:0] op_last;
  logic [3:0] op_final;
  logic [3:0] op_rx_zero;
  logic [3:0] op_rep_zero;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= '0;
    end else if (stop) begin
      op_valid <= '0;
    end else begin
      op_valid <= {op_valid[2:0], reading};
    end
  end

  always_ff @(posedge unit_clk) begin
    op_beat <= {op_beat[2:0], beat};
    op_first <= {op_first[2:0], sample[5:0] == 6'd0};
    op_last <= {op_last[2:0], sample[5:0] == 6'h3f};
    op_final <= {op_final[2:0], sample == LAST_SAMPLE};
    op_rx_zero <= {op_rx_zero[2:0], rx_before};
    op_rep_zero <= {op_rep_zero[2:0], rep_before};
  end

  // steps after the last block
  logic [2:0] tail;
  logic advance_multiply;
  logic vectors_done;

  // form two products a cycle: the real part, the imaginary part, then the power
  logic signed [11:0] rx_i;
  logic signed [11:0] rx_q;
  logic signed [9:0] rep_i;
  logic signed [9:0] rep_q;
  logic signed [11:0] factor0_a;
  logic signed [9:0] factor0_b;
  logic signed [11:0] factor1_a;
  logic signed [9:0] factor1_b;
  logic signed [17:0] steps;
  logic signed [9:0] half;

  assign rx_i = op_rx_zero[3] ? 12'sd0 : signed'(seed_rx_i);
  assign rx_q = op_rx_zero[3] ? 12'sd0 : signed'(seed_rx_q);
  assign rep_i = op_rep_zero[3] ? 10'sd0 : signed'(seed_rep_i);
  assign rep_q = op_rep_zero[3] ? 10'sd0 : signed'(seed_rep_q);
  assign half = 10'(HALF_BASE) + signed'({4'd0, cursor, 1'b0});

  always_comb begin
    if (advance_multiply) begin
      factor0_a = 12'(steps >>> 6);
      factor0_b = half;
      factor1_a = 12'sd0;
      factor1_b = 10'sd0;
    end else begin
      case (op_beat[3])
        2'd0: begin
          factor0_a = rx_i;
          factor0_b = rep_i;
          factor1_a = rx_q;
          factor1_b = rep_q;
        end
        2'd1: begin
          factor0_a = rx_q;
          factor0_b = rep_i;
          factor1_a = rx_i;
          factor1_b = rep_q;
        end
        default: begin
          factor0_a = 12'(rep_i);
          factor0_b = rep_i;
          factor1_a = 12'(rep_q);
          factor1_b = rep_q;
        end
      endcase
    end
  end

  logic product_clk;
  logic signed [21:0] product0;
  logic signed [21:0] product1;
  logic [1:0] product_beat;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_final;

  pcec_icg u_product_gate (
    .clk(unit_clk),
    .enable(op_valid[3] | advance_multiply | in_reset),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product0 <= '0;
      product1 <= '0;
    end else begin
      product0 <= factor0_a * factor0_b;
      product1 <= factor1_a * factor1_b;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= op_valid[3] & ~stop;
    end
  end

  always_ff @(posedge unit_clk) begin
    product_beat <= op_beat[3];
    product_first <= op_first[3];
    product_last <= op_last[3];
    product_final <= op_final[3];
  end

  // accumulate the block correlation and the last block's power
  logic acc_clk;
  logic signed [28:0] corr_i;
  logic signed [28:0] corr_q;
  logic [25:0] power;
  logic block_done;
  logic power_done;

  pcec_icg u_acc_gate (
    .clk(unit_clk),
    .enable(product_valid | in_reset),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_i <= '0;
      corr_q <= '0;
      power <= '0;
    end else begin
      case (product_beat)
        2'd0: corr_i <= (product_first ? 29'sd0 : corr_i) + 29'(product0) + 29'(product1);
        2'd1: corr_q <= (product_first ? 29'sd0 : corr_q) + 29'(product0) - 29'(product1);
        default: power <= (product_first ? 26'd0 : power) + 26'(product0) + 26'(product1);
      endcase
    end
  end

  // A block is complete once its last imaginary part is in; the last block
  // waits for its power as well.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done <= 1'b0;
      power_done <= 1'b0;
    end else if (stop) begin
      block_done <= 1'b0;
      power_done <= 1'b0;
    end else begin
      block_done <= product_valid & product_last & (product_final ? product_beat == 2'd2 : product_beat == 2'd1);
      power_done <= product_valid & product_final & product_beat == 2'd2;
    end
  end

  // find the angle of each block, then turn the gain
  logic cordic_start;
  logic cordic_turn;
  logic cordic_busy;
  logic cordic_was_busy;
  logic cordic_done;
  logic [15:0] cordic_angle;
  logic [29:0] cordic_x;
  logic [29:0] cordic_y;
  logic signed [17:0] quotient_i;
  logic signed [17:0] quotient_q;

  assign cordic_start = block_done | cordic_turn;
  assign advance_multiply = tail == TAIL_ADVANCE & vectors_done;

  pcec_cordic u_cordic (
    .clk(unit_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(cordic_start),
    .rotation(cordic_turn),
    .in_x(cordic_turn ? 29'(quotient_i) : corr_i),
    .in_y(cordic_turn ? 29'(quotient_q) : corr_q),
    .in_angle(product0[18:3]),
    .busy(cordic_busy),
    .angle(cordic_angle),
    .out_x(cordic_x),
    .out_y(cordic_y)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_was_busy <= 1'b0;
    end else begin
      cordic_was_busy <= cordic_busy;
    end
  end

  assign cordic_done = cordic_was_busy & ~cordic_busy;

  // sum the wrapped angle steps between neighbouring blocks
  logic angle_clk;
  logic angle_update;
  logic [2:0] vectors;
  logic [15:0] last_angle;
  logic signed [15:0] angle_step;

  assign angle_update = cordic_done & (tail != TAIL_ROTATE);
  assign vectors_done = vectors == 3'(SEED_BLOCKS);
  assign angle_step = signed'(cordic_angle - last_angle);

  pcec_icg u_angle_gate (
    .clk(unit_clk),
    .enable(start | angle_update | in_reset),
    .scan_en(scan_en),
    .gclk(angle_clk)
  );

  always_ff @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n) begin
      vectors <= '0;
      last_angle <= '0;
      steps <= '0;
    end else if (start) begin
      vectors <= '0;
      steps <= '0;
    end else begin
      vectors <= vectors + 3'd1;
      last_angle <= cordic_angle;
      if (vectors != 3'd0) begin
        steps <= steps + 18'(angle_step);
      end
    end
  end

  // The divisor is about 1.6468 times the power, the CORDIC's gain.
  logic divisor_clk;
  logic [25:0] divisor;

  pcec_icg u_divisor_gate (
    .clk(unit_clk),
    .enable(power_done | in_reset),
    .scan_en(scan_en),
    .gclk(divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else begin
      divisor <= power + (power >> 1) + (power >> 3) + (power >> 6);
    end
  end

  // Restoring division of |G| 2**14 by the divisor, 17 quotient bits. A
  // quotient of 2**17 or more is held at 2**17 - 1, and a divisor of 0 gives 0.
  logic divide_clk;
  logic dividing;
  logic [4:0] divide_count;
  logic signed [28:0] dividend;
  logic [28:0] dividend_size;
  logic [25:0] remainder;
  logic [16:0] dividend_bits;
  logic [16:0] quotient;
  logic quotient_negative;
  logic quotient_full;
  logic divisor_zero;
  logic [26:0] remainder_shifted;
  logic [27:0] remainder_trial;
  logic [16:0] quotient_size;
  logic signed [17:0] quotient_signed;

  assign dividing = tail == TAIL_DIVIDE_I | tail == TAIL_DIVIDE_Q;
  assign dividend = tail == TAIL_DIVIDE_I ? corr_i : corr_q;
  assign dividend_size = dividend[28] ? 29'(-dividend) : 29'(dividend);
  assign remainder_shifted = {remainder, dividend_bits[16]};
  assign remainder_trial = {1'b0, remainder_shifted} - {2'b00, divisor};
  assign quotient_size = divisor_zero ? 17'd0 : (quotient_full ? 17'h1ffff : quotient);
  assign quotient_signed = quotient_negative ? -signed'({1'b0, quotient_size}) : signed'({1'b0, quotient_size});

  pcec_icg u_divide_gate (
    .clk(unit_clk),
    .enable(dividing | in_reset),
    .scan_en(scan_en),
    .gclk(divide_clk)
  );

  always_ff @(posedge divide_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      dividend_bits <= '0;
      quotient <= '0;
      quotient_negative <= 1'b0;
      quotient_full <= 1'b0;
      divisor_zero <= 1'b0;
    end else if (divide_count == 5'd0) begin
      remainder <= dividend_size[28:3];
      dividend_bits <= {dividend_size[2:0], 14'd0};
      quotient <= '0;
      quotient_negative <= dividend[28];
      quotient_full <= dividend_size[28:3] >= divisor;
      divisor_zero <= divisor == 26'd0;
    end else begin
      remainder <= remainder_trial[27] ? remainder_shifted[25:0] : remainder_trial[25:0];
      dividend_bits <= {dividend_bits[15:0], 1'b0};
      quotient <= {quotient[15:0], ~remainder_trial[27]};
    end
  end

  // hold the quotients for the turn
  logic quotient_clk;
  logic quotient_store;

  assign quotient_store = dividing & divide_count == 5'd18;

  pcec_icg u_quotient_gate (
    .clk(unit_clk),
    .enable(quotient_store | in_reset),
    .scan_en(scan_en),
    .gclk(quotient_clk)
  );

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_i <= '0;
      quotient_q <= '0;
    end else if (tail == TAIL_DIVIDE_I) begin
      quotient_i <= quotient_signed;
    end else begin
      quotient_q <= quotient_signed;
    end
  end

  // Step through the division, the advance and the turn. The turn has a flop
  // of its own, because it selects the CORDIC's input on a path that is short of time.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= TAIL_IDLE;
      divide_count <= '0;
      cordic_turn <= 1'b0;
    end else if (start | stop) begin
      tail <= TAIL_IDLE;
      divide_count <= '0;
      cordic_turn <= 1'b0;
    end else begin
      cordic_turn <= advance_multiply;
      case (tail)
        TAIL_IDLE: begin
          if (power_done) begin
            tail <= TAIL_DIVIDE_I;
          end
        end
        TAIL_DIVIDE_I: begin
          divide_count <= quotient_store ? 5'd0 : divide_count + 5'd1;
          if (quotient_store) begin
            tail <= TAIL_DIVIDE_Q;
          end
        end
        TAIL_DIVIDE_Q: begin
          divide_count <= quotient_store ? 5'd0 : divide_count + 5'd1;
          if (quotient_store) begin
            tail <= TAIL_ADVANCE;
          end
        end
        TAIL_ADVANCE: begin
          if (vectors_done) begin
            tail <= TAIL_TURN;
          end
        end
        TAIL_TURN: begin
          tail <= TAIL_ROTATE;
        end
        default: begin
          if (cordic_done) begin
            tail <= TAIL_IDLE;
          end
        end
      endcase
    end
  end

  // hold the results until the next seed
  logic result_clk;
  logic result_store;

  assign result_store = tail == TAIL_ROTATE & cordic_done;

  pcec_icg u_result_gate (
    .clk(unit_clk),
    .enable(result_store | in_reset),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
      gain_i <= '0;
      gain_q <= '0;
    end else begin
      word <= 24'(steps);
      gain_i <= sat18_30(cordic_x);
      gain_q <= sat18_30(cordic_y);
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (start) begin
      ready <= 1'b0;
    end else if (result_store) begin
      ready <= 1'b1;
    end
  end

  // Gate the whole seed unit while it rests: no START, no read, empty tag and
  // product pipelines, the CORDIC idle and the tail steps idle. No register
  // of the unit changes then, not even on a STOP. The tag stages keep their
  // last values, which are read only behind a valid bit loaded with them.
  logic busy;

  assign busy = start | reading | (|op_valid) | product_valid | block_done | power_done
    | cordic_busy | cordic_was_busy | cordic_turn | (tail != TAIL_IDLE) | in_reset;

  pcec_icg u_unit_gate (
    .clk(clk),
    .enable(busy),
    .scan_en(scan_en),
    .gclk(unit_clk)
  );

  // clamp to 18 bits
  function automatic logic [17:0] sat18_30(input logic signed [29:0] value);
    if (value > 30'sd131071) begin
      return 18'h1ffff;
    end
    if (value < -30'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

endmodule
