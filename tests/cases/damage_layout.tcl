# Placed bank with an illegal macro and an open supply pin

read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]

# Move one macro onto its neighbour and free it
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$first setPlacementStatus PLACED
lassign [$second getLocation] x y
$first setLocation [expr {$x + 1001}] [expr {$y + 1}]

# Take one cell's supply pin off its net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
        puts "damage: [$inst getName] has no supply"
        break
      }
    }
    break
  }
}
puts "damage: [$first getName] moved onto [$second getName]"
write_db $::env(RESULTS_DIR)/3_3_damaged.odb
