# Port budgets of wcb_bank

# Count the budget from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Every port but the clock, by one budget
set bank_inputs [all_inputs -no_clocks]
set bank_outputs [all_outputs]
set_input_delay {*}$core_outside -max $outside_budget $bank_inputs
set_input_delay {*}$core_outside -min 0 $bank_inputs

# Inputs from the top's registers
# Every input but bank_id and the scan ports is launched by a register of the top (crossbar, snoop
# front end, sequencer, control registers, arbiters, reset synchronizer), whose clock-to-Q at FF is
# about 28 ps, so 20 ps of it is taken as the least input delay. The flat timing check across the
# boundary holds this. bank_id is tied and the scan ports are not all driven by registers, so they keep 0.
set register_inputs [get_ports {rst_sync_n st_valid st_urgent st_epoch* st_tag* st_row st_half st_data* st_be*
  snp_valid snp_addr* drain_epoch* drain_open cfg_* dr_credit comp_*}]
set_input_delay {*}$core_outside -min 20 $register_inputs
set_output_delay {*}$core_outside -max $outside_budget $bank_outputs
set_output_delay {*}$core_outside -min 0 $bank_outputs
