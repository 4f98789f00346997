// Accumulator SRAM wrapper

module pcec_acc_ram (
  input  logic clk,
  input  logic rd_en,
  input  logic [8:0] rd_addr,
  output logic [31:0] rd_data,
  input  logic wr_en,
  input  logic [8:0] wr_addr,
  input  logic [31:0] wr_data
);

  // no read and write of one address in one cycle: the macro leaves the result undefined
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en && rd_addr == wr_addr))
      else $error("read and write of address %0d in one cycle", rd_addr);
  end

  // port A reads, port B writes; BIST off, all bits written, timing delay selected
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(rd_en),
    .A_WEN(1'b0),
    .A_REN(rd_en),
    .A_ADDR(rd_addr),
    .A_DIN('0),
    .A_DLY(1'b1),
    .A_DOUT(rd_data),
    .A_BM('0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR('0),
    .A_BIST_DIN('0),
    .A_BIST_BM('0),
    .B_CLK(clk),
    .B_MEN(wr_en),
    .B_WEN(wr_en),
    .B_REN(1'b0),
    .B_ADDR(wr_addr),
    .B_DIN(wr_data),
    .B_DLY(1'b1),
    .B_DOUT(),
    .B_BM('1),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR('0),
    .B_BIST_DIN('0),
    .B_BIST_BM('0)
  );

endmodule
