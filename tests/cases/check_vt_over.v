// Fabricated placed netlist for the Vt check: 4 SLVT cells of 10 (40%)
module vt_over (a, b, clk, y);
 input a;
 input b;
 input clk;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire q;

 NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 XOR2xp5_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
 NOR2xp33_ASAP7_75t_L u5 (.A(n4), .B(b), .Y(n5));
 INVx1_ASAP7_75t_L u6 (.A(n5), .Y(n6));
 AND2x2_ASAP7_75t_L u7 (.A(n6), .B(a), .Y(n7));
 OR2x2_ASAP7_75t_L \u8.escaped[0]  (.A(n7), .B(b), .Y(n8));
 DFFHQNx1_ASAP7_75t_R u9 (.CLK(clk), .D(n8), .QN(q));
 INVx1_ASAP7_75t_R u10 (.A(q), .Y(y));
 TAPCELL_ASAP7_75t_R tap1 ();
 TAPCELL_ASAP7_75t_R tap2 ();
endmodule
