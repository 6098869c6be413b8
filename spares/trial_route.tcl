# Trial global route of a whole level from its placement

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(TRIAL_ODB)
set block [ord::get_db_block]

# Take every signal and clock wire out, keeping the supply grid
set count 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr count
  }
}
puts "trial_route: wires of $count nets taken out"

# Route with the level's own layer reserve
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/$::env(TRIAL_NAME)_congestion.rpt -verbose
puts "trial_route: done"
