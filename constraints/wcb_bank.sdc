# wcb_bank functional mode

# Clock
create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Hold scan_en low, so that every scan flop and clock gate takes functional data
set_case_analysis 0 [get_ports scan_en]

# Give 60% of the period to the top's side of every boundary path (667 ps)
set outside_budget 667

# Source the shared pieces from beside this file. The flow reads a copy of it
# from its results folder, and then finds them under the project root instead.
set constraints [file dirname [info script]]
if {![file exists $constraints/wcb_common.sdc]} {
  set constraints [file join $::env(DESIGN_HOME) constraints]
}
source $constraints/wcb_common.sdc
source $constraints/wcb_bank_ports.sdc
