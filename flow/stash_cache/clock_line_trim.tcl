# On the routed top, before the repair rounds: each tap's register line is trimmed by whole stages
# until the mean arrival of its registers, on extracted wires, meets the mean of all the lines'
# registers. Only the lines' stages change, as an edit of the routed design.
#
# The balance after the tree works on placement parasitics. Once routed, the taps' register means
# spread from -37 to +60 ps about the mean at the slow corner (Run 13): the tap with the largest
# tree came late, its first net being the longest, and the south lines early.

source $::env(LEVEL_DIR)/clock_procs.tcl

extract_for_timing $extract_args
set lines [register_lines]
set line_arrivals [dict create]
set all_arrivals {}
dict for {prefix stages} $lines {
  set arrivals [leaf_arrivals [leaves_below [[[lindex $stages end 1] findITerm Y] getNet]]]
  dict set line_arrivals $prefix $arrivals
  lappend all_arrivals {*}$arrivals
}
if {![llength $all_arrivals]} {
  utl::error FLW 986 "clock line trim: no register leaf found below the register lines"
}
set target [weighted_mean $all_arrivals]

set shifts [dict create]
dict for {prefix stages} $lines {
  set stage_delay [line_stage_delay $stages]
  set arrivals [dict get $line_arrivals $prefix]
  if {![llength $arrivals] || $stage_delay <= 0} {
    continue
  }
  set mean [weighted_mean $arrivals]
  set shift [expr {int(round(($target - $mean) / $stage_delay))}]
  if {$shift != 0} {
    dict set shifts $prefix $shift
    utl::info FLW 985 "clock line trim: $prefix at [format %+.1f [expr {$mean - $target}]] ps, $shift stages of [format %.1f $stage_delay] ps"
  }
}

if {[dict size $shifts]} {
  open_edits
  set added_stages 0
  set removed_stages 0
  dict for {prefix shift} $shifts {
    lassign [shift_line [dict get $lines $prefix] $shift trim] added removed
    incr added_stages $added
    incr removed_stages $removed
  }
  set result [route_edits $extract_args]
  global_route -end_incremental
  utl::info FLW 987 "clock line trim: target [format %.1f $target] ps, $added_stages stages added and $removed_stages taken out on [dict size $shifts] lines: $result"
} else {
  utl::info FLW 987 "clock line trim: target [format %.1f $target] ps, every line within half a stage"
}
