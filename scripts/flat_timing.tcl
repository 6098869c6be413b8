# Flat timing of a top with its partitions' netlists and parasitics

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECK_TOP)

# Parasitics of the top, then of each partition copy under its instance
read_spef $::env(CHECK_SPEF)
foreach {instance spef} $::env(CHECK_PARTITION_SPEFS) {
  read_spef -path $instance $spef
}
# Count the port budgets from the built tree's mean arrival, as after the layout's clock tree
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(CHECK_OUT) w]
puts $out "setup_wns [sta::format_time [sta::worst_slack_cmd max] 2]"
puts $out "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 2]"
puts $out "hold_wns [sta::format_time [sta::worst_slack_cmd min] 2]"
puts $out "hold_tns [sta::format_time [sta::total_negative_slack_cmd min] 2]"

# Record the drivers that no parasitics reached
close $out
report_parasitic_annotation -report_unannotated > $::env(CHECK_OUT).annotation

# Worst paths for the reader
set report $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 >> $report
puts "flat_timing: figures in $::env(CHECK_OUT), paths in $report"
