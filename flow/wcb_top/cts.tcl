# Top clock tree set-up

# Price clock wires as M5, which carries the trunk
set_wire_rc -clock -layer M5

# Take the log SRAMs' clock pins off the clock net. The tree builder would
# give them a macro tree of their own, clocked apart from the registers that
# feed them, so the repair step hangs them on the register tree instead. The
# partitions stay on the net as sinks, each with the insertion delay of its
# own tree from its timing view.
set block [ord::get_db_block]
set clock_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set taken 0
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "fakeram_256x64"} {
    $iterm disconnect
    incr taken
  }
}
if {$taken != 2} {
  utl::error FLW 931 "cts: $taken log SRAM clock pins found on [$clock_net getName], expected 2"
}
puts "cts: $taken log SRAM clock pins taken off [$clock_net getName] until the tree is built"
