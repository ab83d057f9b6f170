module blk (a,
    clk,
    y);
 input a;
 input clk;
 output y;

 wire n1;

 BUFx2_ASAP7_75t_R u1 (.A(a),
    .Y(n1));
 DFFHQNx1_ASAP7_75t_R \r2$_DFF_P_  (.CLK(clk),
    .D(n1),
    .QN(y));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule
