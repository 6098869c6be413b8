// Top whose register feeds the skewed partition's late input register

module flat_bad_top (clk_core, in_x, out_y);
 input clk_core;
 input in_x;
 output out_y;
 wire launched;
 wire part_out;

 DFFHQNx1_ASAP7_75t_L top_register (.CLK(clk_core), .D(in_x), .QN(launched));
 clock_skew_bad u_part (.clk_core(clk_core), .in_a(launched), .out_b(part_out));
 BUFx2_ASAP7_75t_L out_buffer (.A(part_out), .Y(out_y));
endmodule
