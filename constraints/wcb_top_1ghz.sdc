# wcb_top_1ghz functional mode: the top of the 1 GHz grade

# Clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en low, so that every scan flop and clock gate takes functional data
set_case_analysis 0 [get_ports scan_en]

# Port budgets in ps
set store_budget 445
set snoop_budget 555
set l2_budget 500
set invalidate_budget 445
set cfg_budget 5000
set core_scan_budget 500         ;# half of the 1.000 ns period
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
source $constraints/wcb_top_1ghz_resets.sdc
