// Lag-product feature extractor

module pcec_feature (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [2:0] frame_log2,
  input  logic [3:0] dshift,
  input  logic [4:0] fshift,
  output logic [11:0] raw_i,
  output logic [11:0] raw_q,
  output logic diff_valid,
  output logic [7:0] diff_i,
  output logic [7:0] diff_q,
  output logic feat_valid,
  output logic [7:0] feat_i,
  output logic [7:0] feat_q
);

  // unit clock, gated while the extractor rests
  logic unit_clk;

  // track the sample steps and the frame position
  logic [8:1] step;
  logic [11:7] tail;
  logic [5:0] count;
  logic [5:0] count_mask;
  logic count_last;
  logic origin_pending;
  logic origin;
  logic odd;
  logic frame_first;
  logic frame_last;
  logic primed;

  assign count_mask = 6'((7'd2 << frame_log2) - 7'd1);
  assign count_last = (count & count_mask) == count_mask;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      tail <= '0;
      count <= '0;
      origin_pending <= 1'b0;
      origin <= 1'b0;
      odd <= 1'b0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      primed <= 1'b0;
      diff_valid <= 1'b0;
      feat_valid <= 1'b0;
    end else if (clear) begin
      step <= '0;
      tail <= '0;
      count <= '0;
      origin_pending <= 1'b1;
      primed <= 1'b0;
      diff_valid <= 1'b0;
      feat_valid <= 1'b0;
    end else begin
      step <= {step[7:1], in_valid};
      tail <= {tail[10:7], step[6] & frame_last};
      diff_valid <= step[5];
      feat_valid <= tail[11];
      if (tail[10]) begin
        primed <= 1'b1;
      end
      if (in_valid) begin
        origin <= origin_pending;
        origin_pending <= 1'b0;
        odd <= count[0];
        frame_first <= count == 6'd0;
        frame_last <= count_last;
        count <= count_last ? 6'd0 : count + 6'd1;
      end
    end
  end

  // hold the current and previous sample
  logic sample_clk;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] last_i;
  logic signed [11:0] last_q;

  pcec_icg u_icg_sample (
    .clk(unit_clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
    last_i <= sample_i;
    last_q <= sample_q;
  end

  assign raw_i = sample_i;
  assign raw_q = sample_q;

  // form the lag product, one real product a cycle
  logic lag_clk;
  logic lag_enable;
  logic signed [11:0] factor_a;
  logic signed [11:0] factor_b;
  logic signed [23:0] product;
  logic signed [24:0] lag;

  assign lag_enable = |step[4:1];
  assign factor_a = (step[1] || step[4]) ? sample_i : sample_q;
  assign factor_b = origin ? 12'sd0 : ((step[1] || step[3]) ? last_i : last_q);
  assign product = factor_a * factor_b;

  pcec_icg u_icg_lag (
    .clk(unit_clk),
    .enable(lag_enable),
    .scan_en(scan_en),
    .gclk(lag_clk)
  );

  always_ff @(posedge lag_clk) begin
    if (step[2]) begin
      lag <= lag + 25'(product);
    end else if (step[4]) begin
      lag <= lag - 25'(product);
    end else begin
      lag <= 25'(product);
    end
  end

  // Saturate the differential sample and the mixer input. I comes in step 3
  // and moves to diff_i when Q comes in step 5.
  localparam int DIFF_MEAN_SHIFT = 4;
  localparam int DIFF_MEAN_WIDTH = 18 + DIFF_MEAN_SHIFT;

  logic post_clk;
  logic post_enable;
  logic signed [16:0] lag_high;
  logic signed [DIFF_MEAN_WIDTH-1:0] diff_mean_head;
  logic signed [DIFF_MEAN_WIDTH-1:0] diff_mean_tail;
  logic signed [17:0] diff_residual;
  logic signed [17:0] diff_shifted;
  logic signed [7:0] diff_next;
  logic signed [15:0] mix_next;
  logic signed [15:0] mix;

  assign post_enable = step[3] | step[5];
  assign lag_high = lag[24:8];
  assign diff_residual = 18'(lag_high) - 18'(diff_mean_head >>> DIFF_MEAN_SHIFT);
  assign diff_shifted = diff_residual >>> dshift;
  assign diff_next = sat8_18(diff_shifted);
  assign mix_next = sat16_17(lag_high);

  // The running mean of the differential samples rotates like the
  // integrators, so its head holds the mean of the component in the lag.
  logic diff_mean_clk;

  pcec_icg u_icg_diff_mean (
    .clk(unit_clk),
    .enable(clear | post_enable),
    .scan_en(scan_en),
    .gclk(diff_mean_clk)
  );

  always_ff @(posedge diff_mean_clk) begin
    if (clear) begin
      diff_mean_head <= '0;
      diff_mean_tail <= '0;
    end else begin
      diff_mean_head <= diff_mean_tail;
      diff_mean_tail <= diff_mean_head + DIFF_MEAN_WIDTH'(diff_residual);
    end
  end

  pcec_icg u_icg_post (
    .clk(unit_clk),
    .enable(post_enable),
    .scan_en(scan_en),
    .gclk(post_clk)
  );

  always_ff @(posedge post_clk) begin
    diff_i <= diff_q;
    diff_q <= diff_next;
    mix <= mix_next;
  end

  // Each integrator is a register pair that rotates at every update, so it
  // updates I first and Q second and then holds I in the head again.
  logic integ1_clk;
  logic integ2_clk;
  logic integ3_clk;
  logic [35:0] integ1_head;
  logic [35:0] integ1_tail;
  logic [35:0] integ2_head;
  logic [35:0] integ2_tail;
  logic [35:0] integ3_head;
  logic [35:0] integ3_tail;
  logic [35:0] mix_wide;
  logic [35:0] integ1_base;
  logic [35:0] integ2_base;
  logic [35:0] integ3_base;

  assign mix_wide = 36'(mix);
  assign integ1_base = origin ? 36'd0 : integ1_head;
  assign integ2_base = origin ? 36'd0 : integ2_head;
  assign integ3_base = frame_first ? 36'd0 : integ3_head;

  pcec_icg u_icg_integ1 (
    .clk(unit_clk),
    .enable(step[4] | step[6]),
    .scan_en(scan_en),
    .gclk(integ1_clk)
  );

  pcec_icg u_icg_integ2 (
    .clk(unit_clk),
    .enable(step[5] | step[7]),
    .scan_en(scan_en),
    .gclk(integ2_clk)
  );

  pcec_icg u_icg_integ3 (
    .clk(unit_clk),
    .enable(step[6] | step[8]),
    .scan_en(scan_en),
    .gclk(integ3_clk)
  );

  // subtract odd samples to mix by (-1)^n
  always_ff @(posedge integ1_clk) begin
    integ1_head <= integ1_tail;
    integ1_tail <= odd ? integ1_base - mix_wide : integ1_base + mix_wide;
  end

  always_ff @(posedge integ2_clk) begin
    integ2_head <= integ2_tail;
    integ2_tail <= integ2_base + integ1_tail;
  end

  // The third integrator restarts at each frame, so it holds I3 - I3' at the frame end.
  always_ff @(posedge integ3_clk) begin
    integ3_head <= integ3_tail;
    integ3_tail <= integ3_base + integ2_tail;
  end

  // difference the frame sums at the frame end
  logic comb1_clk;
  logic comb2_clk;
  logic [35:0] comb1_head;
  logic [35:0] comb1_tail;
  logic [35:0] comb1_out;
  logic [35:0] residual;
  logic signed [36:0] residual_double;
  logic signed [36:0] residual_scaled;
  logic signed [9:0] scaled;

  pcec_icg u_icg_comb1 (
    .clk(unit_clk),
    .enable(tail[7] | tail[9]),
    .scan_en(scan_en),
    .gclk(comb1_clk)
  );

  pcec_icg u_icg_comb2 (
    .clk(unit_clk),
    .enable(tail[8] | tail[10]),
    .scan_en(scan_en),
    .gclk(comb2_clk)
  );

  always_ff @(posedge comb1_clk) begin
    comb1_head <= comb1_tail;
    comb1_tail <= integ3_tail;
    comb1_out <= integ3_tail - (primed ? comb1_head : 36'd0);
  end

  // The last comb and the mean removal share one subtraction. The base holds
  // c2 of the previous frame plus the integer part of the running mean.
  localparam int MEAN_SHIFT = 5;
  localparam int MEAN_WIDTH = 36 + MEAN_SHIFT;

  logic mean_clk;
  logic base_clk;
  logic [MEAN_WIDTH-1:0] mean_head;
  logic [MEAN_WIDTH-1:0] mean_tail;
  logic [35:0] base_head;
  logic [35:0] base_tail;

  assign residual = comb1_out - base_head;
  assign residual_double = {residual, 1'b0};
  assign residual_scaled = residual_double >>> fshift;

  // Scale by 2 / 2**FSHIFT here and round in the next cycle, which gives the
  // rounded shift for every FSHIFT and the plain value for FSHIFT = 0.
  always_ff @(posedge comb2_clk) begin
    scaled <= sat10_37(residual_scaled);
  end

  // update the running mean of I, then Q
  pcec_icg u_icg_mean (
    .clk(unit_clk),
    .enable(clear | tail[8] | tail[10]),
    .scan_en(scan_en),
    .gclk(mean_clk)
  );

  always_ff @(posedge mean_clk) begin
    if (clear) begin
      mean_head <= '0;
      mean_tail <= '0;
    end else begin
      mean_head <= mean_tail;
      mean_tail <= mean_head + MEAN_WIDTH'(signed'(residual));
    end
  end

  // form the next frame's base one cycle after each mean update
  pcec_icg u_icg_base (
    .clk(unit_clk),
    .enable(clear | tail[9] | tail[11]),
    .scan_en(scan_en),
    .gclk(base_clk)
  );

  always_ff @(posedge base_clk) begin
    if (clear) begin
      base_head <= '0;
      base_tail <= '0;
    end else begin
      base_head <= base_tail;
      base_tail <= comb1_out + mean_tail[MEAN_WIDTH-1:MEAN_SHIFT];
    end
  end

  // round and saturate the feature
  logic feat_clk;
  logic signed [10:0] scaled_half;

  assign scaled_half = (11'(scaled) + 11'sd1) >>> 1;

  pcec_icg u_icg_feat (
    .clk(unit_clk),
    .enable(tail[9] | tail[11]),
    .scan_en(scan_en),
    .gclk(feat_clk)
  );

  always_ff @(posedge feat_clk) begin
    feat_i <= feat_q;
    feat_q <= sat8_11(scaled_half);
  end

  // Gate the whole extractor while it rests: no CLEAR or sample, and the
  // step, tail and valid flags all low. No register of the unit changes then.
  logic busy;

  assign busy = clear | in_valid | (|step) | (|tail) | diff_valid | feat_valid;

  pcec_icg u_icg_unit (
    .clk(clk),
    .enable(busy),
    .scan_en(scan_en),
    .gclk(unit_clk)
  );

  // clamp to a signed width
  function automatic logic [7:0] sat8_18(input logic signed [17:0] value);
    if (value > 18'sd127) begin
      return 8'h7f;
    end
    if (value < -18'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  function automatic logic [7:0] sat8_11(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      return 8'h7f;
    end
    if (value < -11'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  function automatic logic [15:0] sat16_17(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [9:0] sat10_37(input logic signed [36:0] value);
    if (value > 37'sd511) begin
      return 10'h1ff;
    end
    if (value < -37'sd512) begin
      return 10'h200;
    end
    return value[9:0];
  endfunction

endmodule
