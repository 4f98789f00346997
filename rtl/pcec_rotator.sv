// Replica bank rotator

module pcec_rotator (
  input  logic clk,
  input  logic scan_en,
  input  logic capture,
  input  logic [15:0] bank0_data,
  input  logic [15:0] bank1_data,
  input  logic [15:0] bank2_data,
  input  logic [15:0] bank3_data,
  input  logic rotate,
  input  logic [1:0] rotation,
  input  logic bypass,
  input  logic [15:0] bypass_data,
  output logic [15:0] lane0_data,
  output logic [15:0] lane1_data,
  output logic [15:0] lane2_data,
  output logic [15:0] lane3_data
);

  // Capture read data beside each bank. Every bank and lane pair has a clock
  // gate of its own, so each gated clock stays beside its flops.
  logic bank0_clk;
  logic bank1_clk;
  logic bank2_clk;
  logic bank3_clk;
  logic [15:0] bank0;
  logic [15:0] bank1;
  logic [15:0] bank2;
  logic [15:0] bank3;
  logic [3:0][15:0] bank;

  pcec_icg u_icg_bank0 (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(bank0_clk)
  );

  pcec_icg u_icg_bank1 (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(bank1_clk)
  );

  pcec_icg u_icg_bank2 (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(bank2_clk)
  );

  pcec_icg u_icg_bank3 (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(bank3_clk)
  );

  always_ff @(posedge bank0_clk) begin
    bank0 <= bank0_data;
  end

  always_ff @(posedge bank1_clk) begin
    bank1 <= bank1_data;
  end

  always_ff @(posedge bank2_clk) begin
    bank2 <= bank2_data;
  end

  always_ff @(posedge bank3_clk) begin
    bank3 <= bank3_data;
  end

  assign bank = {bank3, bank2, bank1, bank0};

  // give lane l bank (rotation - l) mod 4, or lane 0 the bypass
  logic lane01_clk;
  logic lane23_clk;

  pcec_icg u_icg_lane01 (
    .clk(clk),
    .enable(rotate),
    .scan_en(scan_en),
    .gclk(lane01_clk)
  );

  pcec_icg u_icg_lane23 (
    .clk(clk),
    .enable(rotate),
    .scan_en(scan_en),
    .gclk(lane23_clk)
  );

  always_ff @(posedge lane01_clk) begin
    lane0_data <= bypass ? bypass_data : bank[rotation];
    lane1_data <= bank[rotation - 2'd1];
  end

  always_ff @(posedge lane23_clk) begin
    lane2_data <= bank[rotation - 2'd2];
    lane3_data <= bank[rotation - 2'd3];
  end

endmodule
