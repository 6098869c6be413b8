# Bank ports of the released layout

# Read each signal port's layer, shape and place from the routed bank that the top was built around
set frame [open $::env(BANK_FRAME_DEF)]
set in_pins 0
set name ""
set ports {}
while {[gets $frame line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins} {
    if {[regexp {^\s*- (\S+) \+ NET \S+ (.*)$} $line -> pin rest]} {
      set name [expr {[string match "*USE SIGNAL*" $rest] ? $pin : ""}]
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer rx1 ry1 rx2 ry2]} {
      set shape [list $layer $rx1 $ry1 $rx2 $ry2]
    } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status px py]} {
      lassign $shape layer rx1 ry1 rx2 ry2
      lappend ports [list $name $layer [expr {$px + $rx1}] [expr {$py + $ry1}] [expr {$px + $rx2}] [expr {$py + $ry2}]]
      set name ""
    } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED)} $line]} {
      utl::error FLW 942 "bank pins: $name is not placed north in $::env(BANK_FRAME_DEF)"
    }
  }
}
close $frame

# Draw every port as it was, fixed, so that the pin placer moves none
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set placed 0
foreach port $ports {
  lassign $port name layer_name x1 y1 x2 y2
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 943 "bank pins: port $name of the released bank is missing"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  incr placed
}

# Refuse a netlist with a signal port that the released bank lacks
set released {}
foreach port $ports {
  dict set released [lindex $port 0] 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $released [$bterm getName]]} {
    utl::error FLW 944 "bank pins: port [$bterm getName] has no place in the released bank"
  }
}
puts "bank pins: $placed ports placed as in [file tail $::env(BANK_FRAME_DEF)]"
