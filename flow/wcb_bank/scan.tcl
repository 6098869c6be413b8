# Bank scan swap after the floorplan

source $::env(WCB_FLOW)/common/scan_swap.tcl
