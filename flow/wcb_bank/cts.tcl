# Bank clock tree set-up

# Price clock wires as M5, which carries the tree
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would give them a macro tree of
# their own, clocked apart from the registers that feed them, so the repair step hangs them on a
# leaf of the register tree instead.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set taken 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    $iterm disconnect
    incr taken
  }
}
puts "cts: $taken SRAM clock pins taken off [$clock_net getName] until the tree is built"
