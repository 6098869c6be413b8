// Two scan chains, the second behind a clock gate whose test enable is tied low

module scan_gated_off (clk_core, rst_sync_n, scan_en, scan_in, scan_out, d, q);
 input clk_core;
 input rst_sync_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [3:0] d;
 output [3:0] q;
 wire gated_clock;
 wire tie_low;
 wire chain_0_hop;
 wire chain_1_hop;
 wire chain_1_buffered;

 TIELOx1_ASAP7_75t_L tie (.L(tie_low));

 SDFHx1_ASAP7_75t_L \chain_0_first  (.CLK(clk_core), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
 INVx1_ASAP7_75t_L chain_0_invert (.A(q[0]), .Y(chain_0_hop));
 SDFHx1_ASAP7_75t_L \chain_0_last  (.CLK(clk_core), .D(d[1]), .SE(scan_en), .SI(chain_0_hop), .QN(q[1]));
 BUFx2_ASAP7_75t_L chain_0_out (.A(q[1]), .Y(scan_out[0]));

 ICGx1_ASAP7_75t_R gate (.CLK(clk_core), .ENA(tie_low), .SE(tie_low), .GCLK(gated_clock));
 SDFHx1_ASAP7_75t_L \chain_1_first  (.CLK(gated_clock), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q[2]));
 HB1xp67_ASAP7_75t_L chain_1_delay (.A(q[2]), .Y(chain_1_hop));
 SDFHx1_ASAP7_75t_SL \chain_1_last  (.CLK(gated_clock), .D(d[3]), .SE(scan_en), .SI(chain_1_hop), .QN(q[3]));
 BUFx2_ASAP7_75t_L chain_1_out (.A(q[3]), .Y(scan_out[1]));
endmodule
