# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(STAGE)_timing.rpt
puts "timing: [sta::format_time [sta::worst_slack_cmd max] 1] ps setup WNS, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps TNS"
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input_pins} -digits 1 >> $report
puts "timing: report in $report"
