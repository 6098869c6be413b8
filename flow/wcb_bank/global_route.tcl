# Bank figures after global route

source $::env(WCB_FLOW)/common/report_stage.tcl

report_stage 5_1_grt $::env(CLOCK_PORT)
