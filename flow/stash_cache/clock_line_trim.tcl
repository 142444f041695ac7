# On the routed top, before the repair rounds: each tap's register line is trimmed by whole stages
# until the mean arrival of its registers, on extracted wires, meets the mean of all the lines'
# registers, and each clock gate's delay cells are moved until its registers' mean meets it too.
# The port branches and the gates of port registers keep their lead, by their latest register.
# Only the lines' stages and the gates' delay cells change, as an edit of the routed design.
#
# The balance after the tree works on placement parasitics. Once routed, the taps' register means
# spread from -37 to +60 ps about the mean at the slow corner (Run 13), and on Run 17, where only
# the lines were trimmed, the gated registers' means lay from -43 to +39 ps about it: the lanes'
# and send_track's gates, given four or five cells each on the estimate, came late.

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
set_port_targets $free_leaves $::env(CLOCK_PORT_LEAD)
set target [dict get $::balance_targets $::balance_scene]

# lines by their mean, port branches by their latest leaf
set shifts [dict create]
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
    set offset [expr {[weighted_mean $arrivals] - $target}]
    set shift [expr {int(round(-$offset / $stage_delay))}]
  }
  if {$shift != 0} {
    dict set shifts $prefix $shift
    utl::info FLW 985 "clock line trim: $prefix at [format %+.1f $offset] ps, $shift stages of [format %.1f $stage_delay] ps"
  }
}

# gates by their registers' mean, port gates by their latest register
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
set gate_moves {}
foreach gate $gates {
  lassign $gate inst registers port
  if {$port} {
    set offset [port_offset $registers]
    set cells [expr {int(floor(-$offset / $cell_delay))}]
  } else {
    set offset [expr {[mean_arrival $registers] - $target}]
    set cells [expr {int(round(-$offset / $cell_delay))}]
  }
  if {$cells != 0} {
    lappend gate_moves [list $inst $cells $offset $port]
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

  # A gate still late by more than a cell (a port gate, by any amount) when its cells are out
  # climbs one level up its tree, and cells make up for what the climb overshoots.
  set added_cells 0
  set removed_cells 0
  set climbed 0
  set late_gates 0
  foreach move $gate_moves {
    lassign $move inst cells offset port
    set changed [change_gate_delay $inst $cells]
    set note ""
    set late [expr {$offset + $changed * $cell_delay}]
    if {$cells < $changed && ($port ? $late > 0 : $late > $cell_delay)} {
      set climb [climb_gate $inst]
      if {$climb > 0} {
        incr climbed
        set left [expr {$climb - $late}]
        set extra [expr {int($port ? floor($left / $cell_delay) : round($left / $cell_delay))}]
        set note ", climbed [format %.1f $climb] ps"
        if {$extra > 0} {
          incr added_cells [change_gate_delay $inst $extra]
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
      incr added_cells $changed
    } else {
      incr removed_cells [expr {-$changed}]
    }
    utl::info FLW 989 "clock line trim: [$inst getName] at [format %+.1f $offset] ps, [format %+d $changed] cells$note"
  }
  set result [route_edits $extract_args]
  global_route -end_incremental
  utl::info FLW 987 "clock line trim: target [format %.1f $target] ps, $added_stages stages added and $removed_stages taken out on [dict size $shifts] lines; $added_cells delay cells added and $removed_cells taken out on [llength $gate_moves] of [llength $gates] gates (cell [format %.1f $cell_delay] ps), $climbed climbed, $late_gates still late: $result"
} else {
  utl::info FLW 987 "clock line trim: target [format %.1f $target] ps, every line and gate within half a step"
}
