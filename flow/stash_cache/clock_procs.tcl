# Procedures that the top's clock balance shares: after the tree on placement parasitics
# (clock_gate_balance.tcl) and on the routed design (clock_line_trim.tcl). Arrivals are read at the
# slow corner, midway between the early and the late edge.

set ::balance_block [ord::get_db_block]
set ::balance_line_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]

set ::balance_scene [lindex [lmap scene [sta::scenes] {$scene name}] 0]
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set ::balance_scene slow
  }
}
proc clock_arrival_at {pin_name} {
  with_output_to_variable text {report_arrival -scene $::balance_scene [get_pins $pin_name]}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_arrival_at $pin]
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
proc leaf_arrivals {leaves} {
  set result {}
  foreach leaf $leaves {
    lassign $leaf net registers count
    set arrival [mean_arrival $registers]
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
    # the last stage takes its input from further up the line; the stages between go
    set shift [expr {max($shift, 1 - $count)}]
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
# {position instance}. A line is walked back from its end, the stage whose name ends in _delay_N,
# so that stages put in by an earlier balance (named after the end) count too.
proc register_lines {} {
  set lines [dict create]
  foreach inst [$::balance_block getInsts] {
    if {![regexp {^(clock_spine_.*_(north|south)_delay)_([0-9]+)$} [$inst getName] -> prefix band stage]} {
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

# a line's stage delay, read off the line itself
proc line_stage_delay {stages} {
  set count [llength $stages]
  if {$count < 2} {
    return 0
  }
  set first [clock_arrival_at "[[lindex $stages 0 1] getName]/Y"]
  set last [clock_arrival_at "[[lindex $stages end 1] getName]/Y"]
  if {$first eq "" || $last eq ""} {
    return 0
  }
  return [expr {($last - $first) / ($count - 1)}]
}
