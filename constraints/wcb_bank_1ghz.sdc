# wcb_bank_1ghz functional mode: the bank of the 1 GHz grade

# Clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Hold scan_en low, so that every scan flop and clock gate takes functional data
set_case_analysis 0 [get_ports scan_en]

# Top's side of each boundary interface in ps, from the top's sign-off paths at 1.000 ns
set store_budget 400
set snoop_budget 450
set config_budget 450
set reset_budget 400
set drain_control_budget 300
set completion_budget 300
set credit_budget 250
set hit_budget 370
set drain_valid_budget 780
set drain_payload_budget 450
set report_budget 250
set scan_budget 500
set bank_id_budget 20

# Source the shared pieces from beside this file. The flow reads a copy of it
# from its results folder, and then finds them under the project root instead.
set constraints [file dirname [info script]]
if {![file exists $constraints/wcb_common.sdc]} {
  set constraints [file join $::env(DESIGN_HOME) constraints]
}
source $constraints/wcb_common.sdc
source $constraints/wcb_bank_1ghz_ports.sdc
