# Port budgets of wcb_bank_1ghz by interface

# Count the budget from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# $1 ports, $2 budget in ps, $3 least delay in ps
proc bank_inputs {ports budget least} {
  set_input_delay {*}$::core_outside -max $budget $ports
  set_input_delay {*}$::core_outside -min $least $ports
}

proc bank_outputs {ports budget} {
  set_output_delay {*}$::core_outside -max $budget $ports
  set_output_delay {*}$::core_outside -min 0 $ports
}

# Inputs from the top's registers
# Every one is launched by a register of the top (crossbar, snoop front end, sequencer, control
# registers, arbiters, reset synchronizer), whose LVT clock-to-Q at FF is about 28 ps, so 20 ps of
# it is taken as the least input delay. The flat timing check across the boundary holds this.
bank_inputs [get_ports {st_valid st_urgent st_epoch* st_tag* st_row st_half st_data* st_be*}] $store_budget 20
bank_inputs [get_ports {snp_valid snp_addr*}] $snoop_budget 20
bank_inputs [get_ports cfg_*] $config_budget 20
bank_inputs [get_ports rst_sync_n] $reset_budget 20
bank_inputs [get_ports {drain_epoch* drain_open dr_credit}] $drain_control_budget 20
bank_inputs [get_ports comp_*] $completion_budget 20

# Bank index
# The top ties bank_id to each copy's number, so it never changes while the clock runs. It is
# timed as a static input, 20 ps after the clock edge, and keeps a hold check against a tie.
bank_inputs [get_ports bank_id*] $bank_id_budget 0

# Scan ports, driven and read by the top's chains but not all by registers
bank_inputs [get_ports {scan_en scan_in*}] $scan_budget 0

# Outputs to the top's registers
bank_outputs [get_ports st_credit] $credit_budget
bank_outputs [get_ports snp_hit] $hit_budget
bank_outputs [get_ports dr_valid] $drain_valid_budget
bank_outputs [get_ports {dr_tag* dr_row dr_entry* dr_data* dr_be*}] $drain_payload_budget
bank_outputs [get_ports rpt_*] $report_budget
bank_outputs [get_ports scan_out*] $scan_budget
