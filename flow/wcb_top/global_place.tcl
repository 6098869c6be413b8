# Top after global placement

source $::env(WCB_FLOW)/wcb_top/port_buffers.tcl
restore_port_buffers
