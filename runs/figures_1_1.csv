# release_figures.py on /work/main/build: release 1.1 working build of commit 050bd87, whose whole sign-off runs of 2026-12-23 (make signoff SIGNOFF_FLAGS=--record, bank from 04:56 and top from 05:10 UTC) and flat timing check read these layouts; the release commit a14aecf has the same layout inputs
figure,level,value,unit,source
hold_buffers_inserted_cts,wcb_bank,194,count,wcb_bank/orfs/logs/asap7/wcb_bank/base/4_1_cts.log:220
hold_buffers_inserted_grt,wcb_bank,214,count,wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:218
hold_buffers_inserted,wcb_bank,408,count,wcb_bank/orfs/logs/asap7/wcb_bank/base/4_1_cts.log:220 + wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:218
grt_overflow_first_routes,wcb_bank,6001,tracks,wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:112
grt_overflow_last_pass,wcb_bank,1,tracks,wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:126
grt_overflow_step_end,wcb_bank,0,tracks,wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:272 (no GRT-9010 after the route of line 238)
placed_cells,wcb_bank,20758,count,signoff-bank/report.json:figures.placed_cells
cell_area_um2,wcb_bank,3488.06,um2,signoff-bank/report.json:figures.cell_area_um2
power_mw,wcb_bank,38.2491,mW,signoff-bank/report.json:figures.power_mw
setup_slack_ns,wcb_bank,0.089137,ns,signoff-bank/report.json:figures.setup_slack_ns
hold_slack_ns,wcb_bank,0.011081,ns,signoff-bank/report.json:figures.hold_slack_ns
hold_slack_func_FF_ns,wcb_bank,0.011081,ns,signoff-bank/report.json:figures.hold_slack_func_FF_ns
hold_slack_func_SS_ns,wcb_bank,0.021173,ns,signoff-bank/report.json:figures.hold_slack_func_SS_ns
hold_slack_func_TT_ns,wcb_bank,0.015081,ns,signoff-bank/report.json:figures.hold_slack_func_TT_ns
hold_slack_shift_FF_ns,wcb_bank,0.011081,ns,signoff-bank/report.json:figures.hold_slack_shift_FF_ns
hold_slack_shift_SS_ns,wcb_bank,0.021173,ns,signoff-bank/report.json:figures.hold_slack_shift_SS_ns
hold_slack_shift_TT_ns,wcb_bank,0.015081,ns,signoff-bank/report.json:figures.hold_slack_shift_TT_ns
setup_slack_func_FF_ns,wcb_bank,0.242342,ns,signoff-bank/report.json:figures.setup_slack_func_FF_ns
setup_slack_func_SS_ns,wcb_bank,0.089137,ns,signoff-bank/report.json:figures.setup_slack_func_SS_ns
setup_slack_func_TT_ns,wcb_bank,0.189058,ns,signoff-bank/report.json:figures.setup_slack_func_TT_ns
setup_slack_shift_FF_ns,wcb_bank,4.79834,ns,signoff-bank/report.json:figures.setup_slack_shift_FF_ns
setup_slack_shift_SS_ns,wcb_bank,4.64514,ns,signoff-bank/report.json:figures.setup_slack_shift_SS_ns
setup_slack_shift_TT_ns,wcb_bank,4.74506,ns,signoff-bank/report.json:figures.setup_slack_shift_TT_ns
wire_length_um,wcb_bank,181196.0,um,signoff-bank/report.json:figures.wire_length_um
vias,wcb_bank,249455,count,signoff-bank/report.json:figures.vias
clock_skew_ns,wcb_bank,0.015982,ns,signoff-bank/report.json:figures.clock_skew_ns
clock_latency_ns,wcb_bank,0.210691,ns,signoff-bank/report.json:figures.clock_latency_ns
clock_arrival_clk_core_func_FF_ns,wcb_bank,0.11935,ns,signoff-bank/report.json:figures.clock_arrival_clk_core_func_FF_ns
clock_arrival_clk_core_func_SS_ns,wcb_bank,0.210691,ns,signoff-bank/report.json:figures.clock_arrival_clk_core_func_SS_ns
clock_arrival_clk_core_shift_FF_ns,wcb_bank,0.11935,ns,signoff-bank/report.json:figures.clock_arrival_clk_core_shift_FF_ns
clock_arrival_clk_core_shift_SS_ns,wcb_bank,0.210691,ns,signoff-bank/report.json:figures.clock_arrival_clk_core_shift_SS_ns
ir_drop_mv,wcb_bank,2.475,mV,signoff-bank/report.json:figures.ir_drop_mv
ir_drop_vdd_mv,wcb_bank,2.475,mV,signoff-bank/ir/VDD.voltage.csv
ir_drop_vdd_pct,wcb_bank,0.3536,%,signoff-bank/ir/VDD.voltage.csv
ir_drop_vss_mv,wcb_bank,1.999,mV,signoff-bank/ir/VSS.voltage.csv
ir_drop_vss_pct,wcb_bank,0.2856,%,signoff-bank/ir/VSS.voltage.csv
hold_buffers_final,wcb_bank,408,count,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:COMPONENTS hold<N>
scan_chains,wcb_bank,4,count,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins
scan_flops,wcb_bank,5292,count,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins
scan_hops,wcb_bank,5288,count,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins
scan_wire_um,wcb_bank,20344.0,um,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins
hold_buffers_inserted_cts,wcb_top,273,count,wcb_top/orfs/logs/asap7/wcb_top/base/4_1_cts.log:205
hold_buffers_inserted_grt,wcb_top,908,count,wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:231
hold_buffers_inserted,wcb_top,1181,count,wcb_top/orfs/logs/asap7/wcb_top/base/4_1_cts.log:205 + wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:231
grt_overflow_first_routes,wcb_top,22705,tracks,wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:121
grt_overflow_last_pass,wcb_top,1,tracks,wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:137
grt_overflow_step_end,wcb_top,0,tracks,wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:259 (no GRT-9010 after the route of line 165)
placed_cells,wcb_top,36854,count,signoff-top/report.json:figures.placed_cells
cell_area_um2,wcb_top,6408.13,um2,signoff-top/report.json:figures.cell_area_um2
power_mw,wcb_top,179.081,mW,signoff-top/report.json:figures.power_mw
setup_slack_ns,wcb_top,0.080466,ns,signoff-top/report.json:figures.setup_slack_ns
hold_slack_ns,wcb_top,0.008744,ns,signoff-top/report.json:figures.hold_slack_ns
hold_slack_func_FF_ns,wcb_top,0.008744,ns,signoff-top/report.json:figures.hold_slack_func_FF_ns
hold_slack_func_SS_ns,wcb_top,0.026831,ns,signoff-top/report.json:figures.hold_slack_func_SS_ns
hold_slack_func_TT_ns,wcb_top,0.016504,ns,signoff-top/report.json:figures.hold_slack_func_TT_ns
hold_slack_shift_FF_ns,wcb_top,0.008744,ns,signoff-top/report.json:figures.hold_slack_shift_FF_ns
hold_slack_shift_SS_ns,wcb_top,0.026831,ns,signoff-top/report.json:figures.hold_slack_shift_SS_ns
hold_slack_shift_TT_ns,wcb_top,0.016504,ns,signoff-top/report.json:figures.hold_slack_shift_TT_ns
setup_slack_func_FF_ns,wcb_top,0.288758,ns,signoff-top/report.json:figures.setup_slack_func_FF_ns
setup_slack_func_SS_ns,wcb_top,0.080466,ns,signoff-top/report.json:figures.setup_slack_func_SS_ns
setup_slack_func_TT_ns,wcb_top,0.218496,ns,signoff-top/report.json:figures.setup_slack_func_TT_ns
setup_slack_shift_FF_ns,wcb_top,0.894529,ns,signoff-top/report.json:figures.setup_slack_shift_FF_ns
setup_slack_shift_SS_ns,wcb_top,0.704916,ns,signoff-top/report.json:figures.setup_slack_shift_SS_ns
setup_slack_shift_TT_ns,wcb_top,0.827266,ns,signoff-top/report.json:figures.setup_slack_shift_TT_ns
wire_length_um,wcb_top,476272.0,um,signoff-top/report.json:figures.wire_length_um
vias,wcb_top,458180,count,signoff-top/report.json:figures.vias
clock_skew_ns,wcb_top,0.024561,ns,signoff-top/report.json:figures.clock_skew_ns
clock_latency_ns,wcb_top,0.347428,ns,signoff-top/report.json:figures.clock_latency_ns
clock_arrival_clk_cfg_func_FF_ns,wcb_top,0.0768776,ns,signoff-top/report.json:figures.clock_arrival_clk_cfg_func_FF_ns
clock_arrival_clk_cfg_func_SS_ns,wcb_top,0.133308,ns,signoff-top/report.json:figures.clock_arrival_clk_cfg_func_SS_ns
clock_arrival_clk_cfg_shift_FF_ns,wcb_top,0.0768776,ns,signoff-top/report.json:figures.clock_arrival_clk_cfg_shift_FF_ns
clock_arrival_clk_cfg_shift_SS_ns,wcb_top,0.133308,ns,signoff-top/report.json:figures.clock_arrival_clk_cfg_shift_SS_ns
clock_arrival_clk_core_func_FF_ns,wcb_top,0.205035,ns,signoff-top/report.json:figures.clock_arrival_clk_core_func_FF_ns
clock_arrival_clk_core_func_SS_ns,wcb_top,0.347428,ns,signoff-top/report.json:figures.clock_arrival_clk_core_func_SS_ns
clock_arrival_clk_core_shift_FF_ns,wcb_top,0.205035,ns,signoff-top/report.json:figures.clock_arrival_clk_core_shift_FF_ns
clock_arrival_clk_core_shift_SS_ns,wcb_top,0.347428,ns,signoff-top/report.json:figures.clock_arrival_clk_core_shift_SS_ns
ir_drop_mv,wcb_top,12.657,mV,signoff-top/report.json:figures.ir_drop_mv
ir_drop_vdd_mv,wcb_top,12.203,mV,signoff-top/ir/VDD.voltage.csv
ir_drop_vdd_pct,wcb_top,1.7433,%,signoff-top/ir/VDD.voltage.csv
ir_drop_vss_mv,wcb_top,12.657,mV,signoff-top/ir/VSS.voltage.csv
ir_drop_vss_pct,wcb_top,1.8081,%,signoff-top/ir/VSS.voltage.csv
hold_buffers_final,wcb_top,1181,count,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:COMPONENTS hold<N>
scan_chains,wcb_top,21,count,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins
scan_flops,wcb_top,10917,count,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins
scan_hops,wcb_top,10912,count,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins
scan_wire_um,wcb_top,32206.6,um,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins
hold_buffers_inserted,all,2813,count,wcb_top + 4 x wcb_bank
hold_buffers_final,all,2813,count,wcb_top + 4 x wcb_bank
placed_cells,all,119886,count,wcb_top + 4 x wcb_bank
cell_area_um2,all,20360.4,um2,wcb_top + 4 x wcb_bank
wire_length_um,all,1201056.1,um,wcb_top + 4 x wcb_bank
vias,all,1456000,count,wcb_top + 4 x wcb_bank
scan_wire_um,all,113582.6,um,wcb_top + 4 x wcb_bank
ir_drop_vdd_mv,all,14.678,mV,wcb_top + wcb_bank
ir_drop_vdd_pct,all,2.0969,%,wcb_top + wcb_bank
ir_drop_vss_mv,all,14.656,mV,wcb_top + wcb_bank
ir_drop_vss_pct,all,2.0937,%,wcb_top + wcb_bank
flat_setup_wns_func_SS,all,89.92,ps,checks/flat/func_ss.txt:1
flat_setup_tns_func_SS,all,0,ps,checks/flat/func_ss.txt:2
flat_hold_wns_func_SS,all,20.39,ps,checks/flat/func_ss.txt:3
flat_hold_tns_func_SS,all,0,ps,checks/flat/func_ss.txt:4
flat_setup_wns_func_FF,all,295.98,ps,checks/flat/func_ff.txt:1
flat_setup_tns_func_FF,all,0,ps,checks/flat/func_ff.txt:2
flat_hold_wns_func_FF,all,4.35,ps,checks/flat/func_ff.txt:3
flat_hold_tns_func_FF,all,0,ps,checks/flat/func_ff.txt:4
flat_setup_wns_shift_SS,all,698.26,ps,checks/flat/shift_ss.txt:1
flat_setup_tns_shift_SS,all,0,ps,checks/flat/shift_ss.txt:2
flat_hold_wns_shift_SS,all,28.52,ps,checks/flat/shift_ss.txt:3
flat_hold_tns_shift_SS,all,0,ps,checks/flat/shift_ss.txt:4
flat_setup_wns_shift_FF,all,891.61,ps,checks/flat/shift_ff.txt:1
flat_setup_tns_shift_FF,all,0,ps,checks/flat/shift_ff.txt:2
flat_hold_wns_shift_FF,all,6.04,ps,checks/flat/shift_ff.txt:3
flat_hold_tns_shift_FF,all,0,ps,checks/flat/shift_ff.txt:4
