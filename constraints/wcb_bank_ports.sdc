# Port budgets of wcb_bank

# Count the budget from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# Every port but the clock, by one budget
set bank_inputs [all_inputs -no_clocks]
set bank_outputs [all_outputs]
set_input_delay {*}$core_outside -max $outside_budget $bank_inputs
set_input_delay {*}$core_outside -min 0 $bank_inputs
set_output_delay {*}$core_outside -max $outside_budget $bank_outputs
set_output_delay {*}$core_outside -min 0 $bank_outputs
