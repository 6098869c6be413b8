name,figure,value
wcb_bank,bench_cycles,3636
wcb_bank,bench_drain_latency,4
wcb_bank,bench_drain_rate,2
wcb_bank,bench_snoop_latency,5
wcb_bank,bench_snoop_rate,1
wcb_bank,bench_steady_end_ns,2664
wcb_bank,bench_steady_start_ns,442
wcb_bank,bench_store_rate,4
wcb_bank,cell_area_um2,3488.06
wcb_bank,core_area_um2,7869.7
wcb_bank,die_area_um2,8268.14
wcb_bank,excepted_endpoints,0
wcb_bank,exceptions,2
wcb_bank,hold_slack_ns,0.011081
wcb_bank,period_ns,1.111
wcb_bank,power_mw,38.2491
wcb_bank,setup_slack_ns,0.089137
wcb_bank,synth_cells,18388
wcb_bank,timed_endpoints,23244
wcb_bank,wire_length_um,181196
wcb_bank_1ghz,bench_cycles,3700
wcb_bank_1ghz,bench_drain_latency,4
wcb_bank_1ghz,bench_drain_rate,2
wcb_bank_1ghz,bench_snoop_latency,5
wcb_bank_1ghz,bench_snoop_rate,1
wcb_bank_1ghz,bench_stale_lane_writes,1629
wcb_bank_1ghz,bench_steady_end_ns,2405
wcb_bank_1ghz,bench_steady_start_ns,405
wcb_bank_1ghz,bench_store_rate,4
wcb_bank_1ghz,cell_area_um2,3538.03
wcb_bank_1ghz,core_area_um2,7869.7
wcb_bank_1ghz,die_area_um2,8268.14
wcb_bank_1ghz,excepted_endpoints,0
wcb_bank_1ghz,exceptions,2
wcb_bank_1ghz,hold_slack_ns,0.010098
wcb_bank_1ghz,period_ns,1
wcb_bank_1ghz,power_mw,42.4368
wcb_bank_1ghz,setup_slack_ns,0.041589
wcb_bank_1ghz,synth_cells,18405
wcb_bank_1ghz,timed_endpoints,23244
wcb_bank_1ghz,wire_length_um,176634
wcb_bank_eco,bench_cycles,3618
wcb_bank_eco,bench_drain_latency,4
wcb_bank_eco,bench_drain_rate,2
wcb_bank_eco,bench_snoop_latency,5
wcb_bank_eco,bench_snoop_rate,1
wcb_bank_eco,bench_stale_lane_writes,1644
wcb_bank_eco,bench_steady_end_ns,2664
wcb_bank_eco,bench_steady_start_ns,442
wcb_bank_eco,bench_store_rate,4
wcb_bank_eco,cell_area_um2,3537.92
wcb_bank_eco,core_area_um2,7869.7
wcb_bank_eco,die_area_um2,8268.14
wcb_bank_eco,excepted_endpoints,0
wcb_bank_eco,exceptions,2
wcb_bank_eco,hold_slack_ns,0.010098
wcb_bank_eco,period_ns,1.111
wcb_bank_eco,power_mw,38.2895
wcb_bank_eco,setup_slack_ns,0.115881
wcb_bank_eco,synth_cells,18405
wcb_bank_eco,timed_endpoints,23244
wcb_bank_eco,wire_length_um,176635
wcb_bank_spares,bench_cycles,3627
wcb_bank_spares,bench_drain_latency,4
wcb_bank_spares,bench_drain_rate,2
wcb_bank_spares,bench_snoop_latency,5
wcb_bank_spares,bench_snoop_rate,1
wcb_bank_spares,bench_stale_lane_writes,1719
wcb_bank_spares,bench_steady_end_ns,2664
wcb_bank_spares,bench_steady_start_ns,442
wcb_bank_spares,bench_store_rate,4
wcb_bank_spares,cell_area_um2,3517.28
wcb_bank_spares,core_area_um2,7869.7
wcb_bank_spares,die_area_um2,8268.14
wcb_bank_spares,excepted_endpoints,0
wcb_bank_spares,exceptions,2
wcb_bank_spares,hold_slack_ns,0.010953
wcb_bank_spares,period_ns,1.111
wcb_bank_spares,power_mw,38.3052
wcb_bank_spares,setup_slack_ns,0.088904
wcb_bank_spares,synth_cells,18388
wcb_bank_spares,timed_endpoints,23244
wcb_bank_spares,wire_length_um,181414
wcb_top,bench_cycles,3636
wcb_top,bench_drain_latency,4
wcb_top,bench_drain_rate,2
wcb_top,bench_snoop_latency,5
wcb_top,bench_snoop_rate,1
wcb_top,bench_steady_end_ns,2664
wcb_top,bench_steady_start_ns,442
wcb_top,bench_store_rate,4
wcb_top,cell_area_um2,6408.13
wcb_top,core_area_um2,7995.53
wcb_top,die_area_um2,45541
wcb_top,excepted_endpoints,374
wcb_top,exceptions,14
wcb_top,hold_slack_ns,0.008744
wcb_top,max_delays_ns,1.111
wcb_top,period_ns,1.111
wcb_top,power_mw,179.081
wcb_top,setup_slack_ns,0.080466
wcb_top,synth_cells,27160
wcb_top,timed_endpoints,48015
wcb_top,wire_length_um,476272
wcb_top_1ghz,bench_cycles,3700
wcb_top_1ghz,bench_drain_latency,4
wcb_top_1ghz,bench_drain_rate,2
wcb_top_1ghz,bench_snoop_latency,5
wcb_top_1ghz,bench_snoop_rate,1
wcb_top_1ghz,bench_stale_lane_writes,1629
wcb_top_1ghz,bench_steady_end_ns,2405
wcb_top_1ghz,bench_steady_start_ns,405
wcb_top_1ghz,bench_store_rate,4
wcb_top_1ghz,cell_area_um2,6488.23
wcb_top_1ghz,core_area_um2,7995.53
wcb_top_1ghz,die_area_um2,45541
wcb_top_1ghz,excepted_endpoints,374
wcb_top_1ghz,exceptions,14
wcb_top_1ghz,hold_slack_ns,0.006676
wcb_top_1ghz,max_delays_ns,1
wcb_top_1ghz,period_ns,1
wcb_top_1ghz,power_mw,199.358
wcb_top_1ghz,setup_slack_ns,0.006861
wcb_top_1ghz,synth_cells,27238
wcb_top_1ghz,timed_endpoints,48015
wcb_top_1ghz,wire_length_um,483043
wcb_top_bank_eco,bench_cycles,3618
wcb_top_bank_eco,bench_drain_latency,4
wcb_top_bank_eco,bench_drain_rate,2
wcb_top_bank_eco,bench_snoop_latency,5
wcb_top_bank_eco,bench_snoop_rate,1
wcb_top_bank_eco,bench_stale_lane_writes,1644
wcb_top_bank_eco,bench_steady_end_ns,2664
wcb_top_bank_eco,bench_steady_start_ns,442
wcb_top_bank_eco,bench_store_rate,4
wcb_top_bank_eco,cell_area_um2,6487.28
wcb_top_bank_eco,core_area_um2,7995.53
wcb_top_bank_eco,die_area_um2,45541
wcb_top_bank_eco,excepted_endpoints,374
wcb_top_bank_eco,exceptions,14
wcb_top_bank_eco,hold_slack_ns,0.007911
wcb_top_bank_eco,max_delays_ns,1.111
wcb_top_bank_eco,period_ns,1.111
wcb_top_bank_eco,power_mw,179.812
wcb_top_bank_eco,setup_slack_ns,0.078986
wcb_top_bank_eco,synth_cells,27238
wcb_top_bank_eco,timed_endpoints,48015
wcb_top_bank_eco,wire_length_um,483052
wcb_top_eco,bench_cycles,3636
wcb_top_eco,bench_drain_latency,4
wcb_top_eco,bench_drain_rate,2
wcb_top_eco,bench_snoop_latency,5
wcb_top_eco,bench_snoop_rate,1
wcb_top_eco,bench_stale_lane_writes,1569
wcb_top_eco,bench_steady_end_ns,2664
wcb_top_eco,bench_steady_start_ns,442
wcb_top_eco,bench_store_rate,4
wcb_top_eco,cell_area_um2,6455.13
wcb_top_eco,core_area_um2,7995.53
wcb_top_eco,die_area_um2,45541
wcb_top_eco,excepted_endpoints,374
wcb_top_eco,exceptions,14
wcb_top_eco,hold_slack_ns,0.008754
wcb_top_eco,max_delays_ns,1.111
wcb_top_eco,period_ns,1.111
wcb_top_eco,power_mw,179.219
wcb_top_eco,setup_slack_ns,0.077092
wcb_top_eco,synth_cells,27165
wcb_top_eco,timed_endpoints,48015
wcb_top_eco,wire_length_um,482616
wcb_top_metal,bench_cycles,3627
wcb_top_metal,bench_drain_latency,4
wcb_top_metal,bench_drain_rate,2
wcb_top_metal,bench_snoop_latency,5
wcb_top_metal,bench_snoop_rate,1
wcb_top_metal,bench_stale_lane_writes,1719
wcb_top_metal,bench_steady_end_ns,2664
wcb_top_metal,bench_steady_start_ns,442
wcb_top_metal,bench_store_rate,4
wcb_top_metal,cell_area_um2,6484.12
wcb_top_metal,core_area_um2,7995.53
wcb_top_metal,die_area_um2,45541
wcb_top_metal,excepted_endpoints,374
wcb_top_metal,exceptions,14
wcb_top_metal,hold_slack_ns,0.008758
wcb_top_metal,max_delays_ns,1.111
wcb_top_metal,period_ns,1.111
wcb_top_metal,power_mw,179.835
wcb_top_metal,setup_slack_ns,0.07695
wcb_top_metal,synth_cells,27238
wcb_top_metal,timed_endpoints,48015
wcb_top_metal,wire_length_um,482968
wcb_top_spares,bench_cycles,3636
wcb_top_spares,bench_drain_latency,4
wcb_top_spares,bench_drain_rate,2
wcb_top_spares,bench_snoop_latency,5
wcb_top_spares,bench_snoop_rate,1
wcb_top_spares,bench_stale_lane_writes,1569
wcb_top_spares,bench_steady_end_ns,2664
wcb_top_spares,bench_steady_start_ns,442
wcb_top_spares,bench_store_rate,4
wcb_top_spares,cell_area_um2,6484.12
wcb_top_spares,core_area_um2,7995.53
wcb_top_spares,die_area_um2,45541
wcb_top_spares,excepted_endpoints,374
wcb_top_spares,exceptions,14
wcb_top_spares,hold_slack_ns,0.008758
wcb_top_spares,max_delays_ns,1.111
wcb_top_spares,period_ns,1.111
wcb_top_spares,power_mw,179.445
wcb_top_spares,setup_slack_ns,0.076821
wcb_top_spares,synth_cells,27165
wcb_top_spares,timed_endpoints,48015
wcb_top_spares,wire_length_um,482849
