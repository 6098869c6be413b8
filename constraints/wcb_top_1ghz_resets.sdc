# Asynchronous reset inputs in functional mode, 1 GHz grade

# Bound each reset input to the first stages of its synchronizers to one
# clk_core cycle, without a hold check. Both inputs are asynchronous, are
# sampled by two-flop synchronizers (wcb_sync), and need no relation to either
# clock beyond a wire that settles within a cycle.
set reset_sync_first [concat [clocked_registers clk_core *_sync*stage1*] [clocked_registers clk_cfg *_sync*stage1*]]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}] -to $reset_sync_first
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}] -to $reset_sync_first
