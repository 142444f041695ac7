# Procedures that the top's clock scripts share: the spine (clock_spine.tcl), the balance after the
# tree on placement parasitics (clock_gate_balance.tcl) and the trim on the routed design
# (clock_line_trim.tcl). Arrivals are read at the slow corner, midway between the early and the late
# edge.

set ::balance_block [ord::get_db_block]
set ::balance_line_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set ::balance_delay_master $::env(CLOCK_GATE_DELAY_BUFFER)
source $::env(COMMON_DIR)/port_registers.tcl

set ::balance_scenes [lmap scene [sta::scenes] {$scene name}]
set ::balance_scene [lindex $::balance_scenes 0]
if {"slow" in $::balance_scenes} {
  set ::balance_scene slow
}
proc clock_arrival_at {pin_name {scene ""}} {
  if {$scene eq ""} {
    set scene $::balance_scene
  }
  with_output_to_variable text {report_arrival -scene $scene [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_arrival {pins {scene ""}} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_at $pin $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] \
    && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# register clock pins below a clock net, through tree buffers, up to a count
proc registers_below {net limit} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] && [llength $found] < $limit} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[is_register_clock $iterm]} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return [lrange $found 0 [expr {$limit - 1}]]
}

# leaf nets below a clock net, through tree buffers but not through clock gates: each entry is
# the leaf net and up to three of its register pins
proc leaves_below {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set registers {}
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend frontier [[$inst findITerm Y] getNet]
      } elseif {[is_register_clock $iterm]} {
        incr count
        if {[llength $registers] < 3} {
          lappend registers "[$inst getName]/CLK"
        }
      }
    }
    if {$count} {
      lappend found [list $net $registers $count]
    }
  }
  return $found
}

# the arrival of each leaf: a list of {net arrival count}
proc leaf_arrivals {leaves {scene ""}} {
  set result {}
  foreach leaf $leaves {
    lassign $leaf net registers count
    set arrival [mean_arrival $registers $scene]
    if {$arrival ne ""} {
      lappend result [list $net $arrival $count]
    }
  }
  return $result
}

# the arrival below which a share of the registers lie
proc arrival_percentile {arrivals share} {
  set total 0
  foreach entry $arrivals {
    incr total [lindex $entry 2]
  }
  set seen 0
  foreach entry [lsort -real -index 1 $arrivals] {
    incr seen [lindex $entry 2]
    if {$seen >= $share * $total} {
      return [lindex $entry 1]
    }
  }
  return [lindex [lsort -real -index 1 $arrivals] end 1]
}

proc weighted_mean {arrivals} {
  set sum 0.0
  set total 0
  foreach entry $arrivals {
    lassign $entry net arrival count
    set sum [expr {$sum + $arrival * $count}]
    incr total $count
  }
  return [expr {$total ? $sum / $total : ""}]
}

# Moves a register line's end by whole stages: a negative shift has the last stage take its input
# from further up the line and takes out the stages between, a positive one puts new stages, named
# after the last with the tag, in front of it. Returns the stages added and taken out.
proc shift_line {stages shift tag} {
  set added 0
  set removed 0
  set count [llength $stages]
  set last [lindex $stages end 1]
  set last_input [$last findITerm A]
  $last setDoNotTouch 0
  if {$shift < 0} {
    # the last stage takes its input from further up the line; the stages between go, but never
    # a stage that also feeds a branch (the port registers' line)
    set removable 0
    for {set index [expr {$count - 2}]} {$index >= 0} {incr index -1} {
      if {[llength [[[[lindex $stages $index 1] findITerm Y] getNet] getITerms]] > 2} {
        break
      }
      incr removable
    }
    set shift [expr {max($shift, -$removable)}]
    set keep [expr {$count - 1 + $shift}]
    if {$keep == 0} {
      set source_net [[[lindex $stages 0 1] findITerm A] getNet]
    } else {
      set source_net [[[lindex $stages [expr {$keep - 1}] 1] findITerm Y] getNet]
    }
    set dropped [lrange $stages $keep end-1]
    $last_input disconnect
    $last_input connect $source_net
    set outputs {}
    foreach entry $dropped {
      set inst [lindex $entry 1]
      $inst setDoNotTouch 0
      lappend outputs [[$inst findITerm Y] getNet]
    }
    foreach entry $dropped {
      odb::dbInst_destroy [lindex $entry 1]
      incr removed
    }
    foreach output $outputs {
      odb::dbNet_destroy $output
    }
  } elseif {$shift > 0} {
    lassign [$last getLocation] x y
    set net [$last_input getNet]
    $last_input disconnect
    for {set index 1} {$index <= $shift} {incr index} {
      set name "[$last getName]_${tag}_$index"
      set inst [odb::dbInst_create $::balance_block $::balance_line_master $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $::balance_block ${name}_net]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
      set_dont_touch [get_cells $name]
      incr added
    }
    $last_input connect $net
  }
  set_dont_touch [get_cells [$last getName]]
  return [list $added $removed]
}

# The register lines: a dict from each line's name to its stages in order from the tap, each
# {position instance}. A line is walked back from its end, the stage whose name ends in _delay_N
# (_ports_N for the branch of the port registers), so that stages put in by an earlier balance
# (named after the end) count too.
proc register_lines {} {
  set lines [dict create]
  foreach inst [$::balance_block getInsts] {
    if {![regexp {^(clock_spine_.*_(north|south)_(delay|ports))_([0-9]+)$} [$inst getName] -> prefix band kind stage]} {
      continue
    }
    set feeds_line 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match ${prefix}_* [[$iterm getInst] getName]]} {
        set feeds_line 1
      }
    }
    if {$feeds_line} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while 1 {
      set driver [net_driver [[$current findITerm A] getNet]]
      if {$driver eq "" || ![string match ${prefix}_* [$driver getName]]} {
        break
      }
      set chain [linsert $chain 0 $driver]
      set current $driver
    }
    set stages {}
    set position 0
    foreach stage $chain {
      lappend stages [list [incr position] $stage]
    }
    dict set lines $prefix $stages
  }
  return $lines
}

# a line's stage delay, read off the line itself from the first stage's input
proc line_stage_delay {stages} {
  set first [clock_arrival_at "[[lindex $stages 0 1] getName]/A"]
  set last [clock_arrival_at "[[lindex $stages end 1] getName]/Y"]
  if {$first eq "" || $last eq ""} {
    return 0
  }
  return [expr {($last - $first) / [llength $stages]}]
}

proc is_port_line {prefix} {
  return [string match *_ports $prefix]
}

# whether any register below a clock gate is a port register
proc is_port_gate {gate ports} {
  foreach pin [registers_below [[$gate findITerm GCLK] getNet] 100000] {
    if {[dict exists $ports [file dirname $pin]]} {
      return 1
    }
  }
  return 0
}

# The port targets: at each corner, the mean of the free registers' leaves less the lead, which is
# given at the slow corner and scaled with the mean at the others.
proc set_port_targets {leaves lead} {
  set ::balance_targets [dict create]
  foreach scene $::balance_scenes {
    dict set ::balance_targets $scene [weighted_mean [leaf_arrivals $leaves $scene]]
  }
  set slow [dict get $::balance_targets $::balance_scene]
  set ::port_targets [dict map {scene target} $::balance_targets {expr {$target - $lead * $target / $slow}}]
}

# How far the latest of a group of port registers lies after the port target, in ps of the slow
# corner, at the corner where it lies furthest. A group must be clocked ahead at every corner, and
# the corners scale its clock path and the mean differently: on the tree's estimate, the stash
# registers on the south lines came 18 ps ahead of the mean at the slow corner and 6 ps after it at
# the fast one.
proc port_offset {pins} {
  set slow [dict get $::balance_targets $::balance_scene]
  set worst ""
  foreach scene $::balance_scenes {
    set latest ""
    foreach pin $pins {
      set arrival [clock_arrival_at $pin $scene]
      if {$arrival ne ""} {
        set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
      }
    }
    if {$latest eq ""} {
      continue
    }
    set offset [expr {($latest - [dict get $::port_targets $scene]) * $slow / [dict get $::balance_targets $scene]}]
    set worst [expr {$worst eq "" ? $offset : max($worst, $offset)}]
  }
  return $worst
}

# the register pins sampled at a line's leaves
proc leaf_registers {leaves} {
  set pins {}
  foreach leaf $leaves {
    lappend pins {*}[lindex $leaf 1]
  }
  return $pins
}

# The delay cells in front of a clock gate's clock pin, nearest the gate first: buffers of the
# delay master, each driving the next alone.
proc gate_delay_chain {gate} {
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ne $::balance_delay_master \
        || [llength [$net getITerms]] != 2} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Adds count delay cells in front of a clock gate, or takes out up to -count of those nearest it.
# Returns the change made, in cells.
proc change_gate_delay {gate count} {
  if {$count > 0} {
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set clock_pin [get_pins "[$gate getName]/CLK"]
    for {set index 0} {$index < $count} {incr index} {
      set buffer [insert_buffer -buffer_cell $::balance_delay_master -load_pins $clock_pin -location $location \
        -buffer_name clock_gate_delay -net_name clock_gate_delay_net]
      set_dont_touch $buffer
    }
    return $count
  }
  set chain [gate_delay_chain $gate]
  set count [expr {min(-$count, [llength $chain])}]
  if {$count == 0} {
    return 0
  }
  set dropped [lrange $chain 0 [expr {$count - 1}]]
  set source_net [[[lindex $dropped end] findITerm A] getNet]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  set outputs {}
  foreach inst $dropped {
    $inst setDoNotTouch 0
    lappend outputs [[$inst findITerm Y] getNet]
  }
  foreach inst $dropped {
    odb::dbInst_destroy $inst
  }
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  $clock_pin connect $source_net
  return [expr {-$count}]
}

# A clock gate with no delay cells left, and still late, takes its clock from the net in front of
# the buffer that drives it, one level up the tree; where that buffer is the gate line's last stage,
# the gate moves onto the stage before. The buffer goes if nothing else hangs on it. Returns the
# buffer's delay, or 0 where the gate cannot climb.
proc climb_gate {gate} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set driver [net_driver $net]
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    return 0
  }
  set before [clock_arrival_at "[$driver getName]/A"]
  set after [clock_arrival_at "[$driver getName]/Y"]
  set source_net [[$driver findITerm A] getNet]
  if {$before eq "" || $after eq "" || [net_driver $source_net] eq ""} {
    return 0
  }
  $clock_pin disconnect
  $clock_pin connect $source_net
  if {[llength [$net getITerms]] == 1} {
    $driver setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  return [expr {$after - $before}]
}

# the delay of one delay cell, read off the chains in front of the gates
proc gate_cell_delay {gates} {
  set sum 0.0
  set count 0
  foreach gate $gates {
    set chain [gate_delay_chain $gate]
    if {![llength $chain]} {
      continue
    }
    set input [clock_arrival_at "[[lindex $chain end] getName]/A"]
    set output [clock_arrival_at "[[lindex $chain 0] getName]/Y"]
    if {$input ne "" && $output ne ""} {
      set sum [expr {$sum + $output - $input}]
      incr count [llength $chain]
    }
  }
  return [expr {$count ? $sum / $count : 0}]
}
