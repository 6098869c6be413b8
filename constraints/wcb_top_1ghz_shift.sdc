# wcb_top_1ghz scan shift mode: the top of the 1 GHz grade

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en high, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Hold both resets released, because the tester keeps them high while it shifts
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_cfg_n]

# Port budgets in ps, half of the shift period on every port
set store_budget 5000
set snoop_budget 5000
set l2_budget 5000
set invalidate_budget 5000
set cfg_budget 5000
set core_scan_budget 5000
set cfg_scan_budget 5000

# Source the shared pieces from beside this file. The flow reads a copy of it
# from its results folder, and then finds them under the project root instead.
set constraints [file dirname [info script]]
if {![file exists $constraints/wcb_common.sdc]} {
  set constraints [file join $::env(DESIGN_HOME) constraints]
}
source $constraints/wcb_common.sdc
source $constraints/wcb_top_ports.sdc
source $constraints/wcb_top_1ghz_crossings.sdc

# Reset inputs
set_input_delay {*}$core_outside -max 5000 [get_ports rst_core_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$cfg_outside -max 5000 [get_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0 [get_ports rst_cfg_n]
