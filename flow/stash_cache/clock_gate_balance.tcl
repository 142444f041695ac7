# Balances the top's register clocks once the tree stands, at the slow corner on placement
# parasitics, toward one target arrival: the mean of the free registers as the tree builder left
# them, which the port budgets and the slices' own latency already count from.
#
# The tree builder balances each tap's tree and each clock gate's tree apart from the rest. In
# Run 11 the taps' register means spread from -48 to +67 ps about the mean in the estimate, one
# tree held 80 ps between its leaves, and sign-off read the lane registers of one tap 165 ps after
# the bank arbiter registers that they feed. So, in order:
#   1. each tap's register line gets stages added or taken out until its later leaves (the 80th
#      percentile, by registers) meet the target, and each port branch until its latest leaf is
#      CLOCK_PORT_LEAD ahead of it;
#   2. each clock gate gets delay cells in front of its clock pin until its registers' mean meets it
#      (the latest, for a gate of port registers);
#   3. each leaf buffer that is still early gets delay cells in front of it, down to half a step;
#   4. the tree's nets above the leaves keep to M4 to M7. In Run 11 the router had put 33 um of one
#      tap's first net on M2, and that stage took 142 ps where the estimate had counted on M4 and M5.

set block [ord::get_db_block]
source $::env(LEVEL_DIR)/clock_procs.tcl
set gate_sample 24

set lines [register_lines]
set line_leaves [dict create]
set free_leaves {}
dict for {prefix stages} $lines {
  set end_net [[[lindex $stages end 1] findITerm Y] getNet]
  set leaves [leaves_below $end_net]
  dict set line_leaves $prefix $leaves
  if {![is_port_line $prefix]} {
    lappend free_leaves {*}$leaves
  }
}
if {![llength $free_leaves]} {
  utl::error FLW 962 "clock balance: no register leaf found below the register lines"
}

# The port registers' latest clock is held CLOCK_PORT_LEAD ahead of the target at every corner,
# and every step rounds them down to it, never past it. The inputs' hold at the fast corner counts
# from a register near the mean and has no margin for a late capture clock.
set ports [port_registers $::env(CLOCK_PORT_INPUTS) $::env(CLOCK_PORT_GATES)]
set_port_targets $free_leaves $::env(CLOCK_PORT_LEAD)
set target [dict get $::balance_targets $::balance_scene]
utl::info FLW 960 "clock balance: target [format %.1f $target] ps, the mean of [llength $free_leaves] free register leaves"

# 1. register lines, each by its 80th percentile, and port branches by their latest leaf
set added_stages 0
set removed_stages 0
dict for {prefix stages} $lines {
  set stage_delay [line_stage_delay $stages]
  set arrivals [leaf_arrivals [dict get $line_leaves $prefix]]
  if {![llength $arrivals] || $stage_delay <= 0} {
    continue
  }
  if {[is_port_line $prefix]} {
    set offset [port_offset [leaf_registers [dict get $line_leaves $prefix]]]
    set shift [expr {int(floor(-$offset / $stage_delay))}]
  } else {
    set late [arrival_percentile $arrivals 0.8]
    set shift [expr {int(round(($target - $late) / $stage_delay))}]
  }
  lassign [shift_line $stages $shift early] added removed
  incr added_stages $added
  incr removed_stages $removed
}
estimate_parasitics -placement
utl::info FLW 963 "clock balance: register lines $added_stages stages added, $removed_stages taken out"

# 2. clock gates, each to the target by its registers' mean, in three rounds of 25 ps steps (a
# cell takes about 20 ps at the slow corner), so that no gate goes past it
# A port gate, whose registers take port inputs, aims at the port target by its latest register.
set gates {}
set port_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set port [is_port_gate $inst $ports]
  set registers [registers_below [[$inst findITerm GCLK] getNet] [expr {$port ? 100000 : $gate_sample}]]
  if {[llength $registers]} {
    lappend gates [list $inst $registers $port]
    incr port_gates $port
  }
}
set gate_cells 0
set late_gates 0
for {set round 1} {$round <= 3} {incr round} {
  set round_added 0
  set late_gates 0
  foreach gate $gates {
    lassign $gate inst registers port
    set behind [expr {$port ? -[port_offset $registers] : $target - [mean_arrival $registers]}]
    if {$behind < 0} {
      incr late_gates
      continue
    }
    incr round_added [change_gate_delay $inst [expr {int($behind / 25.0)}]]
  }
  incr gate_cells $round_added
  if {$round_added == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 961 "clock balance: $gate_cells delay cells before [llength $gates] gates ($port_gates port gates), $late_gates gates still after the target"

# 3. leaves, gated or free, that are still early by more than half a step, in two rounds; the
# leaves of port registers up to the port target, never past it
set leaf_roots {}
dict for {prefix stages} $lines {
  lappend leaf_roots [list [[[lindex $stages end 1] findITerm Y] getNet] [is_port_line $prefix]]
}
foreach gate $gates {
  lappend leaf_roots [list [[[lindex $gate 0] findITerm GCLK] getNet] [lindex $gate 2]]
}
set leaf_cells 0
set padded_leaves 0
for {set round 1} {$round <= 2} {incr round} {
  set round_added 0
  foreach entry $leaf_roots {
    lassign $entry root port
    set leaves [leaves_below $root]
    foreach leaf [leaf_arrivals $leaves] {
      lassign $leaf net arrival count
      set driver [net_driver $net]
      if {$driver eq "" || [string match clock_spine_* [$driver getName]] \
          || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      if {$port} {
        set registers [lindex [lsearch -inline -index 0 $leaves $net] 1]
        set count [expr {int(floor(-[port_offset $registers] / 22.0))}]
      } else {
        set count [expr {int(round(($target - $arrival) / 22.0))}]
      }
      if {$count <= 0} {
        continue
      }
      lassign [$driver getLocation] x y
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      set input_pin [get_pins "[$driver getName]/A"]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_buffer -buffer_cell $::balance_delay_master -load_pins $input_pin -location $location \
          -buffer_name clock_leaf_delay -net_name clock_leaf_delay_net]
        set_dont_touch $buffer
        incr round_added
      }
      if {$round == 1} {
        incr padded_leaves
      }
    }
  }
  incr leaf_cells $round_added
  if {$round_added == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::info FLW 964 "clock balance: $leaf_cells delay cells before $padded_leaves leaf buffers"

# 4. the tree's nets above its leaves keep to M4 to M7
set trunk_nets {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set feeds_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feeds_buffer 1
    }
  }
  if {$feeds_buffer} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets]} {
  source $::env(LAYOUT_HOOKS)
  keep_nets_on_layers [get_nets $trunk_nets] M4-M7
}
utl::info FLW 965 "clock balance: [llength $trunk_nets] tree nets above the leaves on M4 to M7"

# the result, in the same terms
set final_arrivals {}
set port_arrivals {}
set port_pins {}
foreach entry $leaf_roots {
  lassign $entry root port
  set leaves [leaves_below $root]
  set arrivals [leaf_arrivals $leaves]
  lappend final_arrivals {*}$arrivals
  if {$port} {
    lappend port_arrivals {*}$arrivals
    lappend port_pins {*}[leaf_registers $leaves]
  }
}
set low [lindex [lsort -real -index 1 $final_arrivals] 0 1]
set high [lindex [lsort -real -index 1 $final_arrivals] end 1]
utl::info FLW 966 "clock balance: [llength $final_arrivals] leaves from [format %.1f $low] to [format %.1f $high] ps, mean [format %.1f [weighted_mean $final_arrivals]] ps, target [format %.1f $target] ps"
if {[llength $port_arrivals]} {
  set low [lindex [lsort -real -index 1 $port_arrivals] 0 1]
  set high [lindex [lsort -real -index 1 $port_arrivals] end 1]
  utl::info FLW 967 "clock balance: [dict size $ports] port registers on [llength $port_arrivals] leaves from [format %.1f $low] to [format %.1f $high] ps, the latest [format %+.1f [port_offset $port_pins]] ps from the port target at its worst corner"
}
detailed_placement
estimate_parasitics -placement
