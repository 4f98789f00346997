// Correlator lane

module pcec_lane #(
  parameter logic [31:0] SEED = 32'h1D872B41
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic seed,
  input  logic [15:0] received,
  input  logic [15:0] replica,
  input  logic multiply,
  input  logic [3:0] shift,
  input  logic [14:0] dither_mask,
  input  logic accumulate,
  input  logic first,
  input  logic acc_rd_en,
  input  logic [8:0] acc_rd_addr,
  input  logic acc_wr_en,
  input  logic [8:0] acc_wr_addr,
  output logic [31:0] acc_data,
  output logic saturated,
  output logic [15:0] magnitude
);

  // keep the sums in the accumulator SRAM
  logic [31:0] acc_rd_data;
  logic [31:0] acc_wr_data;

  pcec_acc_ram u_acc (
    .clk(clk),
    .rd_en(acc_rd_en),
    .rd_addr(acc_rd_addr),
    .rd_data(acc_rd_data),
    .wr_en(acc_wr_en),
    .wr_addr(acc_wr_addr),
    .wr_data(acc_wr_data)
  );

  // capture read data at the macro
  logic acc_rd_done;
  logic acc_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rd_done <= 1'b0;
    end else begin
      acc_rd_done <= acc_rd_en;
    end
  end

  pcec_icg u_icg_acc (
    .clk(clk),
    .enable(acc_rd_done),
    .scan_en(scan_en),
    .gclk(acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_data <= acc_rd_data;
  end

  // step the dither LFSR after every product
  logic lfsr_clk;
  logic [31:0] lfsr;

  pcec_icg u_icg_lfsr (
    .clk(clk),
    .enable(seed | multiply),
    .scan_en(scan_en),
    .gclk(lfsr_clk)
  );

  always_ff @(posedge lfsr_clk) begin
    if (seed) begin
      lfsr <= SEED;
    end else begin
      lfsr <= (lfsr >> 1) ^ (lfsr[0] ? 32'h80200003 : 32'h00000000);
    end
  end

  // multiply by the replica conjugate and add the dither
  logic product_clk;
  logic signed [7:0] x_i;
  logic signed [7:0] x_q;
  logic signed [7:0] t_i;
  logic signed [7:0] t_q;
  logic signed [17:0] dither_i;
  logic signed [17:0] dither_q;
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;

  assign x_i = received[15:8];
  assign x_q = received[7:0];
  assign t_i = replica[15:8];
  assign t_q = replica[7:0];
  assign dither_i = 18'(lfsr[14:0] & dither_mask);
  assign dither_q = 18'(lfsr[30:16] & dither_mask);

  pcec_icg u_icg_product (
    .clk(clk),
    .enable(multiply),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= 18'(x_i) * 18'(t_i) + 18'(x_q) * 18'(t_q) + dither_i;
    product_q <= 18'(x_q) * 18'(t_i) - 18'(x_i) * 18'(t_q) + dither_q;
  end

  // shift, add and saturate
  logic sum_clk;
  logic signed [17:0] scaled_i;
  logic signed [17:0] scaled_q;
  logic signed [15:0] base_i;
  logic signed [15:0] base_q;
  logic signed [18:0] total_i;
  logic signed [18:0] total_q;
  logic clip_i;
  logic clip_q;

  assign scaled_i = product_i >>> shift;
  assign scaled_q = product_q >>> shift;
  assign base_i = first ? 16'sd0 : acc_data[31:16];
  assign base_q = first ? 16'sd0 : acc_data[15:0];
  assign total_i = 19'(base_i) + 19'(scaled_i);
  assign total_q = 19'(base_q) + 19'(scaled_q);
  assign clip_i = total_i[18:15] != {4{total_i[18]}};
  assign clip_q = total_q[18:15] != {4{total_q[18]}};

  pcec_icg u_icg_sum (
    .clk(clk),
    .enable(accumulate),
    .scan_en(scan_en),
    .gclk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    acc_wr_data[31:16] <= clip_i ? {total_i[18], {15{!total_i[18]}}} : total_i[15:0];
    acc_wr_data[15:0] <= clip_q ? {total_q[18], {15{!total_q[18]}}} : total_q[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= accumulate & (clip_i | clip_q);
    end
  end

  // measure the magnitude of the written sum
  logic [15:0] abs_i;
  logic [15:0] abs_q;
  logic [15:0] larger;
  logic [15:0] smaller;

  assign abs_i = acc_wr_data[31] ? 16'(-acc_wr_data[31:16]) : acc_wr_data[31:16];
  assign abs_q = acc_wr_data[15] ? 16'(-acc_wr_data[15:0]) : acc_wr_data[15:0];
  assign larger = (abs_i > abs_q) ? abs_i : abs_q;
  assign smaller = (abs_i > abs_q) ? abs_q : abs_i;
  assign magnitude = larger + (smaller >> 1);

endmodule
