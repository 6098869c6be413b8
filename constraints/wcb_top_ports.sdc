# Port budgets of wcb_top by interface

# Count every budget from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set cfg_outside [at_mean_arrival clk_cfg]

# Store ports
set store_inputs [get_ports {st*_valid st*_op* st*_addr* st*_data* st*_be*}]
set store_outputs [get_ports st*_ready]
set_input_delay {*}$core_outside -max $store_budget $store_inputs
set_input_delay {*}$core_outside -min 0 $store_inputs
set_output_delay {*}$core_outside -max $store_budget $store_outputs
set_output_delay {*}$core_outside -min 0 $store_outputs

# Snoop request and response
set snoop_inputs [get_ports {snp_req_valid snp_req_op snp_req_addr* snp_req_txnid* snp_rsp_ready}]
set snoop_outputs [get_ports {snp_req_ready snp_rsp_valid snp_rsp_txnid* snp_rsp_pending}]
set_input_delay {*}$core_outside -max $snoop_budget $snoop_inputs
set_input_delay {*}$core_outside -min 0 $snoop_inputs
set_output_delay {*}$core_outside -max $snoop_budget $snoop_outputs
set_output_delay {*}$core_outside -min 0 $snoop_outputs

# L2 write channels and completions
set l2_inputs [get_ports {l2_wr*_ready l2_comp*_valid l2_comp*_txnid*}]
set l2_outputs [get_ports {l2_wr*_valid l2_wr*_addr* l2_wr*_data* l2_wr*_be* l2_wr*_txnid* l2_comp*_ready}]
set_input_delay {*}$core_outside -max $l2_budget $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max $l2_budget $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# L1 invalidate channels
set invalidate_inputs [get_ports inv*_ready]
set invalidate_outputs [get_ports {inv*_valid inv*_op* inv*_addr*}]
set_input_delay {*}$core_outside -max $invalidate_budget $invalidate_inputs
set_input_delay {*}$core_outside -min 0 $invalidate_inputs
set_output_delay {*}$core_outside -max $invalidate_budget $invalidate_outputs
set_output_delay {*}$core_outside -min 0 $invalidate_outputs

# Register port on clk_cfg
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan chains, bits 0 to 19 on clk_core and bit 20 on clk_cfg
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set bit 0} {$bit < 20} {incr bit} {
  lappend core_scan_inputs [get_ports [format {scan_in[%d]} $bit]]
  lappend core_scan_outputs [get_ports [format {scan_out[%d]} $bit]]
}
set cfg_scan_input [get_ports {scan_in[20]}]
set cfg_scan_output [get_ports {scan_out[20]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_input
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_input
set_output_delay {*}$cfg_outside -max $cfg_scan_budget $cfg_scan_output
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_output
