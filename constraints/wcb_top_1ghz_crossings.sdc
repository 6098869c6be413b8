# Register handshake between clk_cfg and clk_core, 1 GHz grade

# Collect the registers of one clock whose names match a pattern
proc clocked_registers {clock pattern} {
  set found {}
  foreach cell [all_registers -cells -clock $clock] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set crossing_bound 1000
set core_sync_first [clocked_registers clk_core *_sync*stage1*]
set cfg_sync_first [clocked_registers clk_cfg *_sync*stage1*]
set cfg_request_fields [clocked_registers clk_cfg *u_cfg_front*hold_*]
set core_read_data [clocked_registers clk_core *u_cfg_core*hold_rdata*]

# Bound the request level into the first stage of its synchronizer on clk_core
# (wcb_sync) to one clk_core cycle, without a hold check. The level is
# asynchronous to clk_core, and the second stage resolves a late arrival.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to $core_sync_first
set_false_path -hold -from [get_clocks clk_cfg] -to $core_sync_first

# Bound the acknowledge level into the first stage of its synchronizer on
# clk_cfg (wcb_sync) alike.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $cfg_sync_first
set_false_path -hold -from [get_clocks clk_core] -to $cfg_sync_first

# Bound the held address, write flag and write data to one clk_core cycle,
# without a hold check. They change only with the request level and stay while
# it crosses, and clk_core uses them no earlier than its third edge after the
# level is set, so they settle a cycle ahead even with the latency of either
# tree.
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_request_fields -to [get_clocks clk_core]
set_false_path -hold -from $cfg_request_fields -to [get_clocks clk_core]

# Bound the held read data alike. It is loaded with the acknowledge level and
# stays until the next access, and clk_cfg takes it no earlier than its third
# edge after the level rises, behind the acknowledge synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_read_data -to [get_clocks clk_cfg]
set_false_path -hold -from $core_read_data -to [get_clocks clk_cfg]
