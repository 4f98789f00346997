module pcec (clk, pclk, rst_n, a, y, z);
  input clk;
  input pclk;
  input rst_n;
  input a;
  output y;
  output z;
  wire r1_q;
  sg13g2_dfrbpq_1 \r1$_DFF_PP0_  (
    .Q(r1_q),
    .CLK(pclk),
    .D(a),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \r2$_DFF_PP0_  (
    .Q(y),
    .CLK(pclk),
    .D(r1_q),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \r3$_DFF_PP0_  (
    .Q(z),
    .CLK(clk),
    .D(a),
    .RESET_B(rst_n)
  );
endmodule
