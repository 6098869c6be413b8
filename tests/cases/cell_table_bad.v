// Netlist of the cell-table bad case

module cell_table_bad (clk, a, y);
 input clk;
 input a;
 output y;
 wire n1;
 wire n2;

 INVx1_ASAP7_75t_L _4_ (.A(a), .Y(n1));
 DFFHQNx1_ASAP7_75t_L \state_q$_DFF_P_ (.CLK(clk), .D(n1), .QN(n2));
 INVx1_ASAP7_75t_L _3_ (.A(n2), .Y(y));
endmodule
