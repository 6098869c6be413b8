// Partition whose input register hangs six buffers down the clock

module clock_skew_bad (clk_core, in_a, out_b);
 input clk_core;
 input in_a;
 output out_b;
 wire [5:0] clock_tap;
 wire captured;
 wire inverted;
 wire launched;

 BUFx2_ASAP7_75t_L clock_0 (.A(clk_core), .Y(clock_tap[0]));
 BUFx2_ASAP7_75t_L clock_1 (.A(clock_tap[0]), .Y(clock_tap[1]));
 BUFx2_ASAP7_75t_L clock_2 (.A(clock_tap[1]), .Y(clock_tap[2]));
 BUFx2_ASAP7_75t_L clock_3 (.A(clock_tap[2]), .Y(clock_tap[3]));
 BUFx2_ASAP7_75t_L clock_4 (.A(clock_tap[3]), .Y(clock_tap[4]));
 BUFx2_ASAP7_75t_L clock_5 (.A(clock_tap[4]), .Y(clock_tap[5]));
 DFFHQNx1_ASAP7_75t_L in_register (.CLK(clock_tap[5]), .D(in_a), .QN(captured));
 INVx1_ASAP7_75t_L logic_0 (.A(captured), .Y(inverted));
 DFFHQNx1_ASAP7_75t_L out_register (.CLK(clk_core), .D(inverted), .QN(launched));
 BUFx2_ASAP7_75t_L out_buffer (.A(launched), .Y(out_b));
endmodule
