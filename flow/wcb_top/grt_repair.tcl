# Top repair on the global routes

source $::env(WCB_FLOW)/wcb_top/report_stage.tcl

# Read the constraints again, so that the port budgets follow the tree, then
# repair setup and hold on the routes' parasitics and route the changed nets
# again. The flow's own repair of slew and load is skipped here, because it
# buffers every net over a partition for the sake of its neighbours, which no
# limit asks for: at this top that took 11,800 buffers and 91% of the rows.
set ::clock_tree_built 1
read_sdc $::env(WCB_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_top_stage 5_1_grt_before_repair $::env(CLOCK_PORT)
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper -max_buffer_percent 40
source $::env(WCB_FLOW)/wcb_top/port_buffers.tcl
restore_port_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_top_stage 5_1_grt $::env(CLOCK_PORT)
