// Netlist with too many SLVT cells

module vt_share_bad (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire n4;

 TAPCELL_ASAP7_75t_L tap_0 ();
 TAPCELL_ASAP7_75t_L tap_1 ();
 NAND2x1_ASAP7_75t_SL g_0 (.A(a), .B(b), .Y(n1));
 INVx1_ASAP7_75t_SL g_1 (.A(n1), .Y(n2));
 INVx1_ASAP7_75t_L g_2 (.A(n2), .Y(n3));
 BUFx2_ASAP7_75t_L g_3 (.A(n3), .Y(n4));
 DFFHQNx1_ASAP7_75t_L r_0 (.CLK(clk), .D(n4), .QN(y));
endmodule
