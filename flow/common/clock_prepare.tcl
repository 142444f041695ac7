# Tree wires are priced on M5, where the router takes the clock, not at the platform's mean.
set_wire_rc -clock -layer M5

# The memories leave the clock net while the tree is built. The tree builder would otherwise give
# them a tree of their own, balanced apart from the registers and clocked well ahead of them, which
# costs hold buffers on every memory output. They join the register tree once it stands. Hardened
# partitions stay on the tree, which balances their insertion delay against the registers.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $::env(CLOCK_DETACHED_MASTERS) [[$inst getMaster] getName]] < 0} {
    continue
  }
  set pins 0
  foreach iterm [$inst getITerms] {
    if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::memory_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
    incr pins
  }
  if {$pins == 0} {
    utl::error FLW 933 "[$inst getName] has no connected clock pin"
  }
}
utl::info FLW 930 "[llength $::memory_clock_pins] memory clock pins held back from the tree"
