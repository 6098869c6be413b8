// Two scan chains beside two spare flops, tied low with their outputs open

module scan_spares_unused (clk_core, rst_sync_n, scan_en, scan_in, scan_out, d, q);
 input clk_core;
 input rst_sync_n;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [3:0] d;
 output [3:0] q;
 wire chain_0_hop;
 wire spare_tie_0_net;
 wire spare_tie_1_net;

 SDFHx1_ASAP7_75t_L \chain_0_first  (.CLK(clk_core), .D(d[0]), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
 INVx1_ASAP7_75t_L chain_0_invert (.A(q[0]), .Y(chain_0_hop));
 SDFHx1_ASAP7_75t_L \chain_0_last  (.CLK(clk_core), .D(d[1]), .SE(scan_en), .SI(chain_0_hop), .QN(q[1]));
 BUFx2_ASAP7_75t_L chain_0_out (.A(q[1]), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \chain_1_first  (.CLK(clk_core), .D(d[2]), .SE(scan_en), .SI(scan_in[1]), .QN(q[2]));
 SDFHx1_ASAP7_75t_L \chain_1_last  (.CLK(clk_core), .D(d[3]), .SE(scan_en), .SI(q[2]), .QN(q[3]));
 BUFx2_ASAP7_75t_L chain_1_out (.A(q[3]), .Y(scan_out[1]));

 TIELOx1_ASAP7_75t_L spare_tie_0 (.L(spare_tie_0_net));
 SDFHx1_ASAP7_75t_L spare_0_flop (.CLK(clk_core), .D(spare_tie_0_net), .SE(spare_tie_0_net), .SI(spare_tie_0_net));
 TIELOx1_ASAP7_75t_L spare_tie_1 (.L(spare_tie_1_net));
 SDFHx1_ASAP7_75t_L spare_1_flop (.CLK(clk_core), .D(1'b0), .SE(spare_tie_1_net), .SI(spare_tie_1_net));
endmodule
