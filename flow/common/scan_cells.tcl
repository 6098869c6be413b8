# Scan twins of the kit's flops

# Return the scan twin of a flop master, or "" if it has none
proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return "SDFHx${drive}_ASAP7_75t_${vt}"
  }
  if {[regexp {^DFFLQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return "SDFLx${drive}_ASAP7_75t_${vt}"
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [regexp {^SDF[HL]x[0-9]+_ASAP7_75t_} $master_name]
}

# Read the instance prefixes that stay off the chains, such as synchronizer stages
proc scan_excluded_prefixes {} {
  set prefixes {}
  if {[info exists ::env(SCAN_EXCLUDE_FILE)] && [file exists $::env(SCAN_EXCLUDE_FILE)]} {
    set handle [open $::env(SCAN_EXCLUDE_FILE)]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match "#*" $line]} {
        lappend prefixes $line
      }
    }
    close $handle
  }
  return $prefixes
}

proc scan_is_excluded {inst_name prefixes} {
  set inst_name [string map {\\ ""} $inst_name]
  foreach prefix $prefixes {
    if {[string first "$prefix." $inst_name] == 0 || [string first "$prefix/" $inst_name] == 0} {
      return 1
    }
  }
  return 0
}
