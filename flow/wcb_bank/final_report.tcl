# Bank figures on the extracted layout

source $::env(WCB_FLOW)/common/report_stage.tcl

# Annotate each corner, since one read_spef leaves the fast corner on the slow corner's reading
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final $::env(CLOCK_PORT)
