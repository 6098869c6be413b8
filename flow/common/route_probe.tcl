# Global route of the placement, before the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE).odb $::env(STAGE).sdc
source $::env(FASTROUTE_TCL)

# Route the clock as a plain net, which judges the macro channels and the port band only
global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(STAGE)_congestion.rpt -verbose
