// Coarse peak tracker

module pcec_peak (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,
  input  logic [2:0] frame_log2,
  input  logic track,
  input  logic track_first,
  input  logic track_last,
  input  logic [8:0] column,
  input  logic [15:0] lane0_mag,
  input  logic [15:0] lane1_mag,
  input  logic [15:0] lane2_mag,
  input  logic [15:0] lane3_mag,
  output logic done,
  output logic [16:0] peak_mag,
  output logic [10:0] peak_bin,
  output logic [27:0] mag_sum
);

  // register the lane magnitudes
  logic sample_clk;
  logic [15:0] sample0;
  logic [15:0] sample1;
  logic [15:0] sample2;
  logic [15:0] sample3;
  logic sampled;
  logic sampled_first;
  logic sampled_last;
  logic [8:0] sampled_column;

  pcec_icg u_icg_sample (
    .clk(clk),
    .enable(track),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample0 <= lane0_mag;
    sample1 <= lane1_mag;
    sample2 <= lane2_mag;
    sample3 <= lane3_mag;
    sampled_first <= track_first;
    sampled_column <= column;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled <= 1'b0;
      sampled_last <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      sampled <= 1'b0;
      sampled_last <= 1'b0;
      done <= 1'b0;
    end else begin
      sampled <= track;
      sampled_last <= track & track_last;
      done <= sampled_last;
    end
  end

  // pick the largest bin of the column, the lower lane on a tie
  logic upper01;
  logic upper23;
  logic upper;
  logic [15:0] best01;
  logic [15:0] best23;
  logic [15:0] column_mag;
  logic [1:0] column_lane;

  assign upper01 = sample1 > sample0;
  assign upper23 = sample3 > sample2;
  assign best01 = upper01 ? sample1 : sample0;
  assign best23 = upper23 ? sample3 : sample2;
  assign upper = best23 > best01;
  assign column_mag = upper ? best23 : best01;
  assign column_lane = upper ? {1'b1, upper23} : {1'b0, upper01};

  // A later column replaces an equal peak only from a lower lane, because its
  // bin is then the lower one.
  logic replace;
  logic peak_clk;
  logic sum_clk;

  assign replace = sampled_first
    || 17'(column_mag) > peak_mag
    || (17'(column_mag) == peak_mag && 2'(peak_bin >> (5'(frame_log2) + 5'd4)) > column_lane);

  pcec_icg u_icg_peak (
    .clk(clk),
    .enable(sampled & replace),
    .scan_en(scan_en),
    .gclk(peak_clk)
  );

  pcec_icg u_icg_sum (
    .clk(clk),
    .enable(sampled),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_mag <= '0;
      peak_bin <= '0;
    end else begin
      peak_mag <= 17'(column_mag);
      peak_bin <= 11'(sampled_column) | (11'(column_lane) << (5'(frame_log2) + 5'd4));
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_sum <= '0;
    end else begin
      mag_sum <= (sampled_first ? 28'd0 : mag_sum) + 28'(sample0) + 28'(sample1) + 28'(sample2) + 28'(sample3);
    end
  end

endmodule
