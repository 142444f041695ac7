# Retired: not part of the build or CI. This is the routed clock trim of Run 37, which centred the
# input port registers on the mean of all registers; it ran as flow/stash_cache/clock_line_trim.tcl
# at commit 9eecbbb, with that commit's config.mk. The top of record uses the trim of Run 29 again
# (see the README, Clocking at the ports).
#
# On the routed top, before the repair rounds, in two steps on extracted wires. First each tap's
# register line is trimmed by whole stages until the mean arrival of its registers meets the mean
# of all the lines' registers, and each clock gate's delay cells are moved until its registers'
# mean meets it too. Then the port branches and the gates of port registers are moved until the
# middle of their registers' arrivals meets the mean of all the top's registers, averaged over the
# corners. Only the lines' stages and the gates' delay cells change, as edits of the routed design.
#
# The balance after the tree works on placement parasitics. Once routed, the taps' register means
# spread from -37 to +60 ps about the mean at the slow corner (Run 13), and on Run 17, where only
# the lines were trimmed, the gated registers' means lay from -43 to +39 ps about it: the lanes'
# and send_track's gates, given four or five cells each on the estimate, came late.
#
# Sign-off holds the registers at the ports within 5% of the period (47.6 ps) of the mean of every
# register at each corner. The hubs' dense leaves come after their lines' means, and the first
# step moves the mean, so the ports are placed on a second extraction. A port group's offset from
# the mean differs between the corners by up to 50 ps (the stash ports in Run 36), so the group is
# centred on the corners' average rather than held ahead at the worst one.

source $::env(LEVEL_DIR)/clock_procs.tcl

extract_for_timing $extract_args
set lines [register_lines]
set line_leaves [dict create]
set free_leaves {}
dict for {prefix stages} $lines {
  set leaves [leaves_below [[[lindex $stages end 1] findITerm Y] getNet]]
  dict set line_leaves $prefix $leaves
  if {![is_port_line $prefix]} {
    lappend free_leaves {*}$leaves
  }
}
if {![llength $free_leaves]} {
  utl::error FLW 986 "clock line trim: no register leaf found below the register lines"
}
set ports [port_registers $::env(CLOCK_PORT_INPUTS) $::env(CLOCK_PORT_GATES)]
set_port_targets $free_leaves 0
set target [dict get $::balance_targets $::balance_scene]

set gates {}
foreach inst [$::balance_block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [registers_below [[$inst findITerm GCLK] getNet] 100000]
    if {[llength $registers]} {
      lappend gates [list $inst $registers [is_port_gate $inst $ports]]
    }
  }
}
set cell_delay [gate_cell_delay [lmap gate $gates {lindex $gate 0}]]
if {[llength $gates] && $cell_delay <= 0} {
  utl::error FLW 988 "clock line trim: no delay cell in front of any clock gate to read its delay from"
}

# Moves the delay cells of each gate in a list of {gate cells offset}. A gate still late by more
# than a cell when its cells are out climbs one level up its tree, and cells make up for what the
# climb overshoots. Returns the cells added and taken out, the gates climbed and those left late.
proc move_gates {moves cell_delay} {
  set added 0
  set removed 0
  set climbed 0
  set late_gates 0
  foreach move $moves {
    lassign $move inst cells offset
    set changed [change_gate_delay $inst $cells]
    set note ""
    set late [expr {$offset + $changed * $cell_delay}]
    if {$cells < $changed && $late > $cell_delay} {
      set climb [climb_gate $inst]
      if {$climb > 0} {
        incr climbed
        set left [expr {$climb - $late}]
        set extra [expr {int(round($left / $cell_delay))}]
        set note ", climbed [format %.1f $climb] ps"
        if {$extra > 0} {
          incr added [change_gate_delay $inst $extra]
          append note " and $extra cells added"
        } elseif {$extra < 0} {
          incr late_gates
        }
      } else {
        incr late_gates
        set note ", no level to climb"
      }
    } elseif {$cells < $changed} {
      incr late_gates
      set note ", [format %.1f $late] ps late"
    }
    if {$changed > 0} {
      incr added $changed
    } else {
      incr removed [expr {-$changed}]
    }
    utl::info FLW 989 "clock line trim: [$inst getName] at [format %+.1f $offset] ps, [format %+d $changed] cells$note"
  }
  return [list $added $removed $climbed $late_gates]
}

# 1. lines by their mean, gates by their registers' mean
set shifts [dict create]
dict for {prefix stages} $lines {
  set stage_delay [line_stage_delay $stages]
  set arrivals [leaf_arrivals [dict get $line_leaves $prefix]]
  if {[is_port_line $prefix] || ![llength $arrivals] || $stage_delay <= 0} {
    continue
  }
  set offset [expr {[weighted_mean $arrivals] - $target}]
  set shift [expr {int(round(-$offset / $stage_delay))}]
  if {$shift != 0} {
    dict set shifts $prefix $shift
    utl::info FLW 985 "clock line trim: $prefix at [format %+.1f $offset] ps, $shift stages of [format %.1f $stage_delay] ps"
  }
}
set gate_moves {}
foreach gate $gates {
  lassign $gate inst registers port
  if {$port} {
    continue
  }
  set offset [expr {[mean_arrival $registers] - $target}]
  set cells [expr {int(round(-$offset / $cell_delay))}]
  if {$cells != 0} {
    lappend gate_moves [list $inst $cells $offset]
  }
}

if {[dict size $shifts] || [llength $gate_moves]} {
  open_edits
  set added_stages 0
  set removed_stages 0
  dict for {prefix shift} $shifts {
    lassign [shift_line [dict get $lines $prefix] $shift trim] added removed
    incr added_stages $added
    incr removed_stages $removed
  }
  lassign [move_gates $gate_moves $cell_delay] added_cells removed_cells climbed late_gates
  set result [route_edits $extract_args]
  global_route -end_incremental
  utl::info FLW 987 "clock line trim: target [format %.1f $target] ps, $added_stages stages added and $removed_stages taken out on [dict size $shifts] lines; $added_cells delay cells added and $removed_cells taken out on [llength $gate_moves] gates (cell [format %.1f $cell_delay] ps), $climbed climbed, $late_gates still late: $result"
} else {
  utl::info FLW 987 "clock line trim: target [format %.1f $target] ps, every line and gate within half a step"
}

# 2. port branches and port gates, on the trimmed tree, against the mean of all registers
extract_for_timing $extract_args
set means [dict create]
foreach scene $::balance_scenes {
  set sum 0.0
  set count 0
  dict for {prefix leaves} $line_leaves {
    foreach entry [leaf_arrivals $leaves $scene] {
      lassign $entry net arrival weight
      set sum [expr {$sum + $arrival * $weight}]
      incr count $weight
    }
  }
  foreach gate $gates {
    set registers [lindex $gate 1]
    set arrival [mean_arrival $registers $scene]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival * [llength $registers]}]
      incr count [llength $registers]
    }
  }
  if {!$count} {
    utl::error FLW 983 "clock line trim: no register arrival at the $scene corner"
  }
  dict set means $scene [expr {$sum / $count}]
}
set slow_mean [dict get $means $::balance_scene]

# the middle of a group's arrivals against the mean, in ps of the slow corner, averaged over the corners
proc centre_offset {pins means slow_mean} {
  set offsets {}
  dict for {scene mean} $means {
    set arrivals {}
    foreach pin $pins {
      set arrival [clock_arrival_at $pin $scene]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
      lappend offsets [expr {($middle - $mean) * $slow_mean / $mean}]
    }
  }
  if {![llength $offsets]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
}

set port_shifts [dict create]
dict for {prefix stages} $lines {
  set stage_delay [line_stage_delay $stages]
  if {![is_port_line $prefix] || $stage_delay <= 0} {
    continue
  }
  set offset [centre_offset [leaf_registers [dict get $line_leaves $prefix]] $means $slow_mean]
  if {$offset eq ""} {
    continue
  }
  set shift [expr {int(round(-$offset / $stage_delay))}]
  if {$shift != 0} {
    dict set port_shifts $prefix $shift
    utl::info FLW 985 "clock line trim: $prefix at [format %+.1f $offset] ps, $shift stages of [format %.1f $stage_delay] ps"
  }
}
set port_moves {}
foreach gate $gates {
  lassign $gate inst registers port
  if {!$port} {
    continue
  }
  set offset [centre_offset $registers $means $slow_mean]
  if {$offset eq ""} {
    continue
  }
  set cells [expr {int(round(-$offset / $cell_delay))}]
  if {$cells != 0} {
    lappend port_moves [list $inst $cells $offset]
  }
}

if {[dict size $port_shifts] || [llength $port_moves]} {
  open_edits
  set added_stages 0
  set removed_stages 0
  dict for {prefix shift} $port_shifts {
    lassign [shift_line [dict get $lines $prefix] $shift ports] added removed
    incr added_stages $added
    incr removed_stages $removed
  }
  lassign [move_gates $port_moves $cell_delay] added_cells removed_cells climbed late_gates
  set result [route_edits $extract_args]
  global_route -end_incremental
  utl::info FLW 984 "clock line trim: ports against the mean of all registers, [format %.1f $slow_mean] ps, $added_stages stages added and $removed_stages taken out on [dict size $port_shifts] branches; $added_cells delay cells added and $removed_cells taken out on [llength $port_moves] gates, $climbed climbed, $late_gates still late: $result"
} else {
  utl::info FLW 984 "clock line trim: ports against the mean of all registers, [format %.1f $slow_mean] ps, every branch and gate within half a step"
}
