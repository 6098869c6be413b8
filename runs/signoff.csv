name,figure,value
wcb_bank,bench_cycles,3636
wcb_bank,bench_drain_latency,4
wcb_bank,bench_drain_rate,2
wcb_bank,bench_snoop_latency,5
wcb_bank,bench_snoop_rate,1
wcb_bank,bench_steady_end_ns,2664
wcb_bank,bench_steady_start_ns,442
wcb_bank,bench_store_rate,4
wcb_bank,cell_area_um2,3735.06
wcb_bank,core_area_um2,7869.7
wcb_bank,die_area_um2,8268.14
wcb_bank,excepted_endpoints,0
wcb_bank,exceptions,2
wcb_bank,hold_slack_ns,0.008235
wcb_bank,period_ns,1.111
wcb_bank,power_mw,38.3852
wcb_bank,setup_slack_ns,0.113282
wcb_bank,synth_cells,18388
wcb_bank,timed_endpoints,23244
wcb_bank,wire_length_um,169717
