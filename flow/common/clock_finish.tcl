# After the tree: memories on the register tree, port budgets against the built tree, then the
# timing repair that the flow's own step would have run before this.

set block [ord::get_db_block]

# the net that drives a tree buffer, and whether a clock gate stands between it and a port
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk}}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# leaf buffers of the ungated tree, each with its place
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver eq "" || $registers == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  if {![ungated_leaf [[$driver findITerm A] getNet]]} {
    continue
  }
  lassign [$driver getLocation] x y
  lappend leaves [list $driver $x $y]
}
if {[llength $::memory_clock_pins] > 0 && [llength $leaves] == 0} {
  utl::error FLW 931 "no leaf of the register tree found for the memories"
}

# Each memory clock pin gets a leaf buffer of its own, fed from the net that feeds the nearest
# register leaf buffer and placed halfway to it. It then sees the registers' insertion delay, its
# large pin and wire load stay off the registers' leaves, and neither of its wires is long enough
# to slow the edge (placed beside the memory, its input edge took 94 ps at the typical corner).
set memory_leaves 0
foreach entry $::memory_clock_pins {
  lassign $entry iterm original
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance ""
  foreach leaf $leaves {
    lassign $leaf driver leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  $iterm connect [[$best findITerm A] getNet]
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [$best getLocation] leaf_x leaf_y
  set middle [list [ord::dbu_to_microns [expr {($x + $leaf_x) / 2}]] [ord::dbu_to_microns [expr {($y + $leaf_y) / 2}]]]
  insert_buffer -buffer_cell $::env(CLOCK_MEMORY_BUFFER) -load_pins [get_pins $pin_name] -location $middle \
    -buffer_name clkbuf_memory -net_name clknet_memory
  incr memory_leaves
}
utl::info FLW 932 "$memory_leaves memory clock pins on leaf buffers of their own beside [llength $leaves] register leaves"
detailed_placement

source $::env(COMMON_DIR)/scan_reorder.tcl

# port budgets count from the tree's mean arrival from here on
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(CLOCK_GATE_DELAY_BUFFER)]} {
  source $::env(LEVEL_DIR)/clock_gate_balance.tcl
}
if {$::env(CLOCK_HOLD_REPAIR)} {
  repair_timing_helper
} else {
  repair_timing_helper -setup
}
detailed_placement
check_placement -verbose
