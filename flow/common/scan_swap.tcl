# Scan flop swap

source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set excluded [scan_excluded_prefixes]

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL"} {
  utl::error FLW 901 "scan: the design has no scan_en port"
}
set scan_en_net [$scan_en_term getNet]

set swapped 0
set kept_out 0
set no_twin {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set twin_name [scan_twin_name [$master getName]]
  if {$twin_name eq ""} {
    if {[$master getType] eq "CORE" && ![is_scan_flop [$master getName]] && ![string match ICG* [$master getName]]} {
      lappend no_twin "[$inst getName] ([$master getName])"
    }
    continue
  }
  if {[scan_is_excluded [$inst getName] $excluded]} {
    incr kept_out
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "scan: no master $twin_name for [$inst getName]"
  }

  # Record the flop's connections and place
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]

  # Replace it by its twin under the same name
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_en_net
  if {$status ne "NONE"} {
    $new setOrient $orient
    $new setLocation {*}$location
    $new setPlacementStatus $status
  }
  incr swapped
}

if {[llength $no_twin] > 0} {
  foreach item [lrange $no_twin 0 19] {
    puts "scan: no scan twin for $item"
  }
  utl::error FLW 903 "scan: [llength $no_twin] flops have no scan twin"
}
puts "scan: swapped $swapped flops for scan flops, $kept_out left off the chains"
