# Metal-only ECO: AGE_LIMIT resets to 8

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(METAL_START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 991 "metal_eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 992 "metal_eco: net [$net getName] has no driver"
}

# Find bits 3 and 4 of age_limit and the gate ahead of each D input
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_regs\.age_limit\\?\[([34])\\?\]} [$inst getName] -> bit]} {
    dict set registers $bit $inst
  }
}
if {[dict size $registers] != 2} {
  utl::error FLW 993 "metal_eco: expected age_limit bits 3 and 4, found [dict keys $registers]"
}
set register3 [dict get $registers 3]
set register4 [dict get $registers 4]
set cone3 [driver_of [pin_net $register3 D]]
set cone4 [driver_of [pin_net $register4 D]]
puts "metal_eco: bit 3 [$register3 getName] D from [$cone3 getName] ([[$cone3 getMaster] getName])"
puts "metal_eco: bit 4 [$register4 getName] D from [$cone4 getName] ([[$cone4 getMaster] getName])"

# Bit 3 holds its value through an AO32, (!write & run & q) | (data & write), which resets it to 0.
# Bit 4 holds its value through an OA33, (!write | data) & (write | reset | q), which resets it to 1.
if {![string match AO32x* [[$cone3 getMaster] getName]] || ![string match OA33x* [[$cone4 getMaster] getName]]} {
  utl::error FLW 994 "metal_eco: the gates ahead of bits 3 and 4 are not the AO32 and OA33 that the ECO reads"
}
set not_write [pin_net $cone3 A1]
set run [pin_net $cone3 A2]
set hold3 [pin_net $cone3 A3]
set data3 [pin_net $cone3 B1]
set write [pin_net $cone3 B2]
set data4 [pin_net $cone4 A2]
set reset [pin_net $cone4 B2]
set hold4 [pin_net $cone4 B3]
if {[pin_net $cone4 A1] ne $not_write || [pin_net $cone4 A3] ne $data4 || [pin_net $cone4 B1] ne $write} {
  utl::error FLW 995 "metal_eco: the two gates do not share their write enable"
}
foreach {label net} [list "write" $write "not write" $not_write "run" $run "reset" $reset \
    "bit 3 value" $hold3 "bit 3 data" $data3 "bit 4 value" $hold4 "bit 4 data" $data4] {
  puts "metal_eco: $label on [$net getName]"
}

# The nearest unused spares of each function to the two registers
set centre_x 0
set centre_y 0
foreach inst [list $register3 $register4] {
  set box [$inst getBBox]
  incr centre_x [expr {([$box xMin] + [$box xMax]) / 4}]
  incr centre_y [expr {([$box yMin] + [$box yMax]) / 4}]
}
set used {}
proc nearest_spare {function} {
  set best NULL
  set best_distance 1e30
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_\\d+_$function\$" $name] || [dict exists $::used $name]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $::centre_x, ([$box yMin] + [$box yMax]) / 2 - $::centre_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 996 "metal_eco: no spare $function left"
  }
  dict set ::used [$best getName] $best
  puts [format "metal_eco: %s, %.2f um from the registers" [$best getName] [expr {$best_distance / $::dbu}]]
  return $best
}

set select3 [nearest_spare ao22]
set select4 [nearest_spare ao22]
set hold_or [nearest_spare or2]
set hold_and [nearest_spare and2]

global_route -start_incremental

# Free the chosen spares from their tie nets
set touched {}
dict for {name inst} $used {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      lappend touched $net
      $iterm disconnect
    }
  }
}

proc wire_up {inst pins} {
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    lappend ::touched $net
  }
}

# Bit 3: write ? data : (reset | value)
set next3 [odb::dbNet_create $block metal_age_limit3_next]
set kept3 [odb::dbNet_create $block metal_age_limit3_kept]
wire_up $hold_or [list A $reset B $hold3 Y $kept3]
wire_up $select3 [list A1 $write A2 $data3 B1 $not_write B2 $kept3 Y $next3]

# Bit 4: write ? data : (run & value)
set next4 [odb::dbNet_create $block metal_age_limit4_next]
set kept4 [odb::dbNet_create $block metal_age_limit4_kept]
wire_up $hold_and [list A $run B $hold4 Y $kept4]
wire_up $select4 [list A1 $write A2 $data4 B1 $not_write B2 $kept4 Y $next4]

# Move each register's D input to its new logic. The old gates stay in place with open outputs.
foreach {register net} [list $register3 $next3 $register4 $next4] {
  set pin [$register findITerm D]
  lappend touched [$pin getNet]
  $pin disconnect
  $pin connect $net
}

# Route the changed nets from scratch, every other wire kept
set touched [lsort -unique $touched]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal_eco: [llength $touched] nets routed again: [lsort [lmap net $touched {$net getName}]]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/metal_congestion.rpt
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The used spares, for the spare map check
set list [open $::env(REPORTS_DIR)/metal_used_spares.txt w]
foreach name [lsort [dict keys $used]] {
  puts $list $name
}
close $list

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "metal_eco: $::env(RESULTS_DIR)/6_1_fill.odb"
