# Parasitics with the divider that the file declares

# The top's flat names hold the slashes of kept modules, so its SPEF divides the hierarchy with '|'.
# OpenSTA looks names up with its own divider, which must match the file's while it reads.
proc read_parasitics {path {corner ""}} {
  set spef [open $path]
  while {[gets $spef line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $spef
  if {![info exists divider]} {
    error "read_parasitics: $path declares no *DIVIDER"
  }
  sta::set_path_divider $divider
  if {$corner eq ""} {
    read_spef $path
  } else {
    read_spef -corner $corner $path
  }
  sta::set_path_divider /
}
