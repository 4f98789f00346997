module pcec (clk, pclk, rst_n, a, y, z);
  input clk;
  input pclk;
  input rst_n;
  input a;
  output y;
  output z;
  wire r1_q;
  wire r4_q;
  wire _1_;
  wire _2_;
  sg13g2_dfrbpq_1 \r1$_DFF_PP0_  (
    .Q(r1_q),
    .CLK(pclk),
    .D(a),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \r2$_DFF_PP0_  (
    .Q(y),
    .CLK(pclk),
    .D(_2_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \r3$_DFF_PP0_  (
    .Q(z),
    .CLK(clk),
    .D(a),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \r4$_DFF_PP0_  (
    .Q(r4_q),
    .CLK(pclk),
    .D(_1_),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _3_ (
    .A(a),
    .Y(_1_)
  );
  sg13g2_and2_1 _4_ (
    .A(r1_q),
    .B(r4_q),
    .X(_2_)
  );
endmodule
