module tiny (clk, en, d, q);
 input clk;
 input en;
 input [1:0] d;
 output [1:0] q;

 wire gclk;
 wire gbuf;

 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk),
    .ENA(en),
    .SE(1'b0),
    .GCLK(gclk));
 BUFx2_ASAP7_75t_R clkbuf_0_gclk (.A(gclk),
    .Y(gbuf));
 DFFHQNx1_ASAP7_75t_R \held[0]$_DFF_P_  (.CLK(gbuf),
    .D(d[0]),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R \free[0]$_DFF_P_  (.CLK(clk),
    .D(d[1])
    .QN(q[1]));
endmodule
