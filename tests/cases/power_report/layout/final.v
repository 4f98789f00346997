module pcec (clk,
    d_in,
    en,
    rst_n,
    q_out);
 input clk;
 input d_in;
 input en;
 input rst_n;
 output q_out;

 wire clk_root;
 wire gclk;
 wire scan_low;
 wire first_d;
 wire \u_unit.first ;
 wire \u_unit.second ;
 wire net1;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clk_root));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(en),
    .SCE(scan_low),
    .CLK(clk_root),
    .GCLK(gclk));
 sg13g2_tielo \u_unit.first$_DFF_PN0__1  (.L_LO(scan_low));
 sg13g2_inv_1 _10_ (.A(d_in),
    .Y(first_d));
 sg13g2_sdfrbpq_1 \u_unit.first$_DFF_PN0_  (.Q(\u_unit.first ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(scan_low),
    .D(first_d),
    .SCE(scan_low));
 sg13g2_sdfrbpq_1 \u_unit.second$_DFF_PN0_  (.Q(\u_unit.second ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(scan_low),
    .D(\u_unit.first ),
    .SCE(scan_low));
 sg13g2_buf_1 rebuffer1 (.A(\u_unit.second ),
    .X(net1));
 sg13g2_sdfrbpq_1 \u_other.last$_DFF_PN0_  (.Q(q_out),
    .CLK(clk_root),
    .RESET_B(rst_n),
    .SCD(scan_low),
    .D(net1),
    .SCE(scan_low));
endmodule
