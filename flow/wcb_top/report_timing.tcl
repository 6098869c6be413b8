# Placed timing of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Read the constraints again, so that the budgets count from the mean arrival
read_sdc $::env(WCB_ROOT)/constraints/wcb_top.sdc
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 8 -format end
report_checks -path_delay max -path_group clk_core -fields {fanout cap slew} -digits 1
report_checks -path_delay max -path_group clk_core -format end -endpoint_path_count 1 -group_path_count 20
