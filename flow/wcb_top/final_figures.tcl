# Top figures on the extracted layout

source $::env(WCB_FLOW)/wcb_top/report_stage.tcl

# Read the constraints again and annotate each corner, since one read_spef
# leaves the fast corner on the slow corner's reading
set ::clock_tree_built 1
read_sdc $::env(WCB_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_top_stage 6_final $::env(CLOCK_PORT)
