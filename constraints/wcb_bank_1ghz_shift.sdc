# wcb_bank_1ghz scan shift mode: the bank of the 1 GHz grade

# Clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Hold scan_en high, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Half of the shift period on every port
foreach interface {store snoop config reset drain_control completion credit hit drain_valid drain_payload report scan bank_id} {
  set ${interface}_budget 5000
}

# Source the shared pieces from beside this file. The flow reads a copy of it
# from its results folder, and then finds them under the project root instead.
set constraints [file dirname [info script]]
if {![file exists $constraints/wcb_common.sdc]} {
  set constraints [file join $::env(DESIGN_HOME) constraints]
}
source $constraints/wcb_common.sdc
source $constraints/wcb_bank_1ghz_ports.sdc
