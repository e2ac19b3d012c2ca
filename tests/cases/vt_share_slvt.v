// Netlist with 4 of its 10 standard cells SLVT (40%), above the specification's 32%
module vt_share_slvt (a, b, clk, y);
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

 INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
 NAND2x1_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
 BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_SL u4 (.A(n3), .B(a), .Y(n4));
 INVx1_ASAP7_75t_L u5 (.A(n4), .Y(n5));
 NOR2x1_ASAP7_75t_L u6 (.A(n5), .B(b), .Y(n6));
 BUFx2_ASAP7_75t_L u7 (.A(n6), .Y(n7));
 OR2x2_ASAP7_75t_L u8 (.A(n7), .B(a), .Y(n8));
 INVx1_ASAP7_75t_L u9 (.A(n8), .Y(y));
 DFFHQNx1_ASAP7_75t_L u10 (.CLK(clk), .D(n8), .QN());
 TAPCELL_ASAP7_75t_L tap1 ();
 TAPCELL_ASAP7_75t_L tap2 ();
endmodule
