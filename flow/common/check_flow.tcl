# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail {message} {
  puts "check_flow: FAIL $message"
  incr ::failures
}

# Read the committed constraints and catch every name that matches nothing
set constraints_file $::env(CHECK_SDC)
puts "check_flow: reading $constraints_file"
# The captured command takes no substitution of its own, so the path goes in already substituted
tee -quiet -variable ::sdc_messages "read_sdc $constraints_file"
foreach line [split $::sdc_messages "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    fail "constraints: $line"
  }
}

# Require every endpoint to be constrained
tee -quiet -variable ::setup_messages {check_setup -verbose}
set shown 0
foreach line [split $::setup_messages "\n"] {
  if {[string trim $line] ne "" && [incr shown] <= 40} {
    fail "check_setup: $line"
  }
}

# Hold every macro fixed inside the core, on the grid and apart from the others
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other getName] > $name} {
      if {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        fail "macros $name and [$other getName] overlap"
      }
    }
  }
}
puts "check_flow: [llength $macros] macros checked"

# Join every supply pin to its net and check that each supply net is one piece
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
# Cells are not yet legal after global placement, so their rails are judged from the floorplan's grid
set grid_stage [expr {[string match 3_3* $::env(STAGE)] ? "-floorplanning" : ""}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [catch {check_power_grid -net [$net getName] {*}$grid_stage} message]} {
    fail "supply net [$net getName]: $message"
  }
}
puts "check_flow: $supply_pins supply pins checked"

if {$failures > 0} {
  puts "check_flow: FAIL $failures problems in $::env(STAGE) under $constraints_file"
  exit 1
}
puts "check_flow: PASS $::env(STAGE) under $constraints_file"
