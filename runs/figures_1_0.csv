# release_figures.py on /var/cache/wcb-build: release 1.0 at commit 43a78fe (run record Release 1.0 sign-off), read from its working build, whose final DEFs have the SHA-256 of the release run (61530b59b91b bank, caac2a959b2d top): flow logs and final DEFs of that build, its whole sign-off runs of 2026-12-22 16:44 (bank) and 18:44 UTC (top) without --release on source inputs equal to 43a78fe, and its flat timing check of 18:40 UTC
figure,level,value,unit,source
hold_buffers_inserted_cts,wcb_bank,3517,count,wcb_bank/orfs/logs/asap7/wcb_bank/base/4_1_cts.log:188
hold_buffers_inserted_grt,wcb_bank,636,count,wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:214
hold_buffers_inserted,wcb_bank,4153,count,wcb_bank/orfs/logs/asap7/wcb_bank/base/4_1_cts.log:188 + wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:214
grt_overflow_first_routes,wcb_bank,4138,tracks,wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:112
grt_overflow_last_pass,wcb_bank,4,tracks,wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:126
grt_overflow_step_end,wcb_bank,1,tracks,wcb_bank/orfs/logs/asap7/wcb_bank/base/5_1_grt.log:238
placed_cells,wcb_bank,24488,count,signoff-bank/report.json:figures.placed_cells
cell_area_um2,wcb_bank,3735.06,um2,signoff-bank/report.json:figures.cell_area_um2
power_mw,wcb_bank,38.3852,mW,signoff-bank/report.json:figures.power_mw
setup_slack_ns,wcb_bank,0.113282,ns,signoff-bank/report.json:figures.setup_slack_ns
hold_slack_ns,wcb_bank,0.008235,ns,signoff-bank/report.json:figures.hold_slack_ns
hold_slack_func_FF_ns,wcb_bank,0.008235,ns,signoff-bank/report.json:figures.hold_slack_func_FF_ns
hold_slack_func_SS_ns,wcb_bank,0.015392,ns,signoff-bank/report.json:figures.hold_slack_func_SS_ns
hold_slack_func_TT_ns,wcb_bank,0.011907,ns,signoff-bank/report.json:figures.hold_slack_func_TT_ns
hold_slack_shift_FF_ns,wcb_bank,0.008235,ns,signoff-bank/report.json:figures.hold_slack_shift_FF_ns
hold_slack_shift_SS_ns,wcb_bank,0.015392,ns,signoff-bank/report.json:figures.hold_slack_shift_SS_ns
hold_slack_shift_TT_ns,wcb_bank,0.011907,ns,signoff-bank/report.json:figures.hold_slack_shift_TT_ns
setup_slack_func_FF_ns,wcb_bank,0.249199,ns,signoff-bank/report.json:figures.setup_slack_func_FF_ns
setup_slack_func_SS_ns,wcb_bank,0.113282,ns,signoff-bank/report.json:figures.setup_slack_func_SS_ns
setup_slack_func_TT_ns,wcb_bank,0.203127,ns,signoff-bank/report.json:figures.setup_slack_func_TT_ns
setup_slack_shift_FF_ns,wcb_bank,4.8052,ns,signoff-bank/report.json:figures.setup_slack_shift_FF_ns
setup_slack_shift_SS_ns,wcb_bank,4.66928,ns,signoff-bank/report.json:figures.setup_slack_shift_SS_ns
setup_slack_shift_TT_ns,wcb_bank,4.75913,ns,signoff-bank/report.json:figures.setup_slack_shift_TT_ns
wire_length_um,wcb_bank,169717.0,um,signoff-bank/report.json:figures.wire_length_um
vias,wcb_bank,258384,count,signoff-bank/report.json:figures.vias
clock_skew_ns,wcb_bank,0.017545,ns,signoff-bank/report.json:figures.clock_skew_ns
clock_latency_ns,wcb_bank,0.195317,ns,signoff-bank/report.json:figures.clock_latency_ns
clock_arrival_clk_core_func_FF_ns,wcb_bank,0.111503,ns,signoff-bank/report.json:figures.clock_arrival_clk_core_func_FF_ns
clock_arrival_clk_core_func_SS_ns,wcb_bank,0.195317,ns,signoff-bank/report.json:figures.clock_arrival_clk_core_func_SS_ns
clock_arrival_clk_core_shift_FF_ns,wcb_bank,0.111503,ns,signoff-bank/report.json:figures.clock_arrival_clk_core_shift_FF_ns
clock_arrival_clk_core_shift_SS_ns,wcb_bank,0.195317,ns,signoff-bank/report.json:figures.clock_arrival_clk_core_shift_SS_ns
ir_drop_mv,wcb_bank,2.909,mV,signoff-bank/report.json:figures.ir_drop_mv
ir_drop_vdd_mv,wcb_bank,2.818,mV,signoff-bank/ir/VDD.voltage.csv
ir_drop_vdd_pct,wcb_bank,0.4026,%,signoff-bank/ir/VDD.voltage.csv
ir_drop_vss_mv,wcb_bank,2.909,mV,signoff-bank/ir/VSS.voltage.csv
ir_drop_vss_pct,wcb_bank,0.4156,%,signoff-bank/ir/VSS.voltage.csv
hold_buffers_final,wcb_bank,4153,count,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:COMPONENTS hold<N>
scan_chains,wcb_bank,4,count,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins
scan_flops,wcb_bank,5292,count,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins
scan_hops,wcb_bank,5288,count,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins
scan_wire_um,wcb_bank,11505.5,um,wcb_bank/orfs/results/asap7/wcb_bank/base/6_final.def:chains followed from SI pins
hold_buffers_inserted_cts,wcb_top,8307,count,wcb_top/orfs/logs/asap7/wcb_top/base/4_1_cts.log:198
hold_buffers_inserted_grt,wcb_top,2279,count,wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:284
hold_buffers_inserted,wcb_top,10586,count,wcb_top/orfs/logs/asap7/wcb_top/base/4_1_cts.log:198 + wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:284
grt_overflow_first_routes,wcb_top,21852,tracks,wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:121
grt_overflow_last_pass,wcb_top,12,tracks,wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:171
grt_overflow_step_end,wcb_top,118,tracks,wcb_top/orfs/logs/asap7/wcb_top/base/5_1_grt.log:304
placed_cells,wcb_top,44889,count,signoff-top/report.json:figures.placed_cells
cell_area_um2,wcb_top,6875.72,um2,signoff-top/report.json:figures.cell_area_um2
power_mw,wcb_top,179.762,mW,signoff-top/report.json:figures.power_mw
setup_slack_ns,wcb_top,0.087741,ns,signoff-top/report.json:figures.setup_slack_ns
hold_slack_ns,wcb_top,0.004721,ns,signoff-top/report.json:figures.hold_slack_ns
hold_slack_func_FF_ns,wcb_top,0.004721,ns,signoff-top/report.json:figures.hold_slack_func_FF_ns
hold_slack_func_SS_ns,wcb_top,0.015091,ns,signoff-top/report.json:figures.hold_slack_func_SS_ns
hold_slack_func_TT_ns,wcb_top,0.010149,ns,signoff-top/report.json:figures.hold_slack_func_TT_ns
hold_slack_shift_FF_ns,wcb_top,0.004721,ns,signoff-top/report.json:figures.hold_slack_shift_FF_ns
hold_slack_shift_SS_ns,wcb_top,0.015091,ns,signoff-top/report.json:figures.hold_slack_shift_SS_ns
hold_slack_shift_TT_ns,wcb_top,0.010149,ns,signoff-top/report.json:figures.hold_slack_shift_TT_ns
setup_slack_func_FF_ns,wcb_top,0.302002,ns,signoff-top/report.json:figures.setup_slack_func_FF_ns
setup_slack_func_SS_ns,wcb_top,0.087741,ns,signoff-top/report.json:figures.setup_slack_func_SS_ns
setup_slack_func_TT_ns,wcb_top,0.231548,ns,signoff-top/report.json:figures.setup_slack_func_TT_ns
setup_slack_shift_FF_ns,wcb_top,0.906829,ns,signoff-top/report.json:figures.setup_slack_shift_FF_ns
setup_slack_shift_SS_ns,wcb_top,0.727596,ns,signoff-top/report.json:figures.setup_slack_shift_SS_ns
setup_slack_shift_TT_ns,wcb_top,0.842999,ns,signoff-top/report.json:figures.setup_slack_shift_TT_ns
wire_length_um,wcb_top,479926.7,um,signoff-top/report.json:figures.wire_length_um
vias,wcb_top,529318,count,signoff-top/report.json:figures.vias
clock_skew_ns,wcb_top,0.018525,ns,signoff-top/report.json:figures.clock_skew_ns
clock_latency_ns,wcb_top,0.304908,ns,signoff-top/report.json:figures.clock_latency_ns
clock_arrival_clk_cfg_func_FF_ns,wcb_top,0.0722482,ns,signoff-top/report.json:figures.clock_arrival_clk_cfg_func_FF_ns
clock_arrival_clk_cfg_func_SS_ns,wcb_top,0.124697,ns,signoff-top/report.json:figures.clock_arrival_clk_cfg_func_SS_ns
clock_arrival_clk_cfg_shift_FF_ns,wcb_top,0.0722482,ns,signoff-top/report.json:figures.clock_arrival_clk_cfg_shift_FF_ns
clock_arrival_clk_cfg_shift_SS_ns,wcb_top,0.124697,ns,signoff-top/report.json:figures.clock_arrival_clk_cfg_shift_SS_ns
clock_arrival_clk_core_func_FF_ns,wcb_top,0.176366,ns,signoff-top/report.json:figures.clock_arrival_clk_core_func_FF_ns
clock_arrival_clk_core_func_SS_ns,wcb_top,0.304908,ns,signoff-top/report.json:figures.clock_arrival_clk_core_func_SS_ns
clock_arrival_clk_core_shift_FF_ns,wcb_top,0.176366,ns,signoff-top/report.json:figures.clock_arrival_clk_core_shift_FF_ns
clock_arrival_clk_core_shift_SS_ns,wcb_top,0.304908,ns,signoff-top/report.json:figures.clock_arrival_clk_core_shift_SS_ns
ir_drop_mv,wcb_top,12.653,mV,signoff-top/report.json:figures.ir_drop_mv
ir_drop_vdd_mv,wcb_top,12.217,mV,signoff-top/ir/VDD.voltage.csv
ir_drop_vdd_pct,wcb_top,1.7453,%,signoff-top/ir/VDD.voltage.csv
ir_drop_vss_mv,wcb_top,12.653,mV,signoff-top/ir/VSS.voltage.csv
ir_drop_vss_pct,wcb_top,1.8076,%,signoff-top/ir/VSS.voltage.csv
hold_buffers_final,wcb_top,10586,count,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:COMPONENTS hold<N>
scan_chains,wcb_top,21,count,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins
scan_flops,wcb_top,10917,count,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins
scan_hops,wcb_top,10912,count,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins
scan_wire_um,wcb_top,30004.6,um,wcb_top/orfs/results/asap7/wcb_top/base/6_final.def:chains followed from SI pins
hold_buffers_inserted,all,27198,count,wcb_top + 4 x wcb_bank
hold_buffers_final,all,27198,count,wcb_top + 4 x wcb_bank
placed_cells,all,142841,count,wcb_top + 4 x wcb_bank
cell_area_um2,all,21816.0,um2,wcb_top + 4 x wcb_bank
wire_length_um,all,1158794.5,um,wcb_top + 4 x wcb_bank
vias,all,1562854,count,wcb_top + 4 x wcb_bank
scan_wire_um,all,76026.6,um,wcb_top + 4 x wcb_bank
ir_drop_vdd_mv,all,15.035,mV,wcb_top + wcb_bank
ir_drop_vdd_pct,all,2.1479,%,wcb_top + wcb_bank
ir_drop_vss_mv,all,15.562,mV,wcb_top + wcb_bank
ir_drop_vss_pct,all,2.2232,%,wcb_top + wcb_bank
flat_setup_wns_func_SS,all,95.11,ps,checks/flat/func_ss.txt:1
flat_setup_tns_func_SS,all,0,ps,checks/flat/func_ss.txt:2
flat_hold_wns_func_SS,all,15.01,ps,checks/flat/func_ss.txt:3
flat_hold_tns_func_SS,all,0,ps,checks/flat/func_ss.txt:4
flat_setup_wns_func_FF,all,303.99,ps,checks/flat/func_ff.txt:1
flat_setup_tns_func_FF,all,0,ps,checks/flat/func_ff.txt:2
flat_hold_wns_func_FF,all,5.07,ps,checks/flat/func_ff.txt:3
flat_hold_tns_func_FF,all,0,ps,checks/flat/func_ff.txt:4
flat_setup_wns_shift_SS,all,721.17,ps,checks/flat/shift_ss.txt:1
flat_setup_tns_shift_SS,all,0,ps,checks/flat/shift_ss.txt:2
flat_hold_wns_shift_SS,all,25.67,ps,checks/flat/shift_ss.txt:3
flat_hold_tns_shift_SS,all,0,ps,checks/flat/shift_ss.txt:4
flat_setup_wns_shift_FF,all,904.05,ps,checks/flat/shift_ff.txt:1
flat_setup_tns_shift_FF,all,0,ps,checks/flat/shift_ff.txt:2
flat_hold_wns_shift_FF,all,6.99,ps,checks/flat/shift_ff.txt:3
flat_hold_tns_shift_FF,all,0,ps,checks/flat/shift_ff.txt:4
