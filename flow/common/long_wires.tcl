# Nets that run along the strip get their repeaters by plan, before repair_design sees them. A
# net whose pins spread over more than LONG_WIRE_SPAN um in x gets a trunk on each side of its
# driver, at a height of its own in its band, with a repeater every LONG_WIRE_STEP um.
# Each load hangs on the last repeater before it. Left to the repair, the lane payload, which
# feeds one bank arbiter every 165 um along the strip, zigzagged over twice its span (Run 8).

set block [ord::get_db_block]
set span_limit [ord::microns_to_dbu $::env(LONG_WIRE_SPAN)]
set step [ord::microns_to_dbu $::env(LONG_WIRE_STEP)]
set max_loads $::env(LONG_WIRE_MAX_LOADS)
set ::long_wire_block $block
set ::long_wire_master [[ord::get_db] findMaster $::env(LONG_WIRE_BUFFER)]
if {$::long_wire_master eq "NULL"} {
  utl::error FLW 950 "no master $::env(LONG_WIRE_BUFFER) for long wires"
}
set ::long_wire_count 0

proc long_wire_repeater {input x y} {
  set name long_wire_[incr ::long_wire_count]
  set inst [odb::dbInst_create $::long_wire_block $::long_wire_master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::long_wire_block ${name}_net]
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc net_span {net} {
  set xs [lmap iterm [$net getITerms] {lindex [pin_xy $iterm] 0}]
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
}

# An inverter or buffer that drives a long net stands beside the cell that drives its input. The
# scan flops have only QN, so most registers reach their loads through such an inverter, which the
# placer had put up to 575 um away at one end of the loads (Run 8), so that the lane payload ran
# there and back.
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [net_span $output] <= $span_limit} {
    continue
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [pin_xy $iterm] x y
      $inst setLocation [expr {int($x)}] [expr {int($y)}]
      incr moved
    }
  }
}
utl::info FLW 952 "long wires: $moved inverters and buffers moved beside their drivers"

# nets to plan: one cell drives them, only cells load them, and they run far in x. Scan inputs stay
# where they are, since the chains are stitched again once the clock tree stands.
set planned {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > $max_loads} {
    continue
  }
  set xs [lmap iterm [concat [list $driver] $loads] {lindex [pin_xy $iterm] 0}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span_limit} {
    lappend planned [list $net $driver $loads]
  }
}

# Trunks spread evenly over the height of their band, in the order of their drivers' heights.
# With each trunk at the middle height of its loads, the lane trunks all ran in the few microns
# above the bank arbiters, and the router left 300,000 violations there ("more nets than tracks").
# Blocks split the core into a band above them and one below.
set core [$block getCoreArea]
set blocks_low ""
set blocks_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set blocks_low [expr {$blocks_low eq "" ? [$box yMin] : min($blocks_low, [$box yMin])}]
    set blocks_high [expr {$blocks_high eq "" ? [$box yMax] : max($blocks_high, [$box yMax])}]
  }
}
set margin [ord::microns_to_dbu 4.0]
if {$blocks_low eq ""} {
  set bands [list [list [expr {[$core yMin] + $margin}] [expr {[$core yMax] - $margin}]]]
} else {
  set bands [list [list [expr {[$core yMin] + $margin}] [expr {$blocks_low - $margin}]] \
    [list [expr {$blocks_high + $margin}] [expr {[$core yMax] - $margin}]]]
}
set band_nets [dict create]
foreach entry $planned {
  lassign $entry net driver loads
  lassign [pin_xy $driver] driver_x driver_y
  set index [expr {[llength $bands] - 1}]
  if {$blocks_low ne "" && $driver_y < ($blocks_low + $blocks_high) / 2} {
    set index 0
  }
  dict lappend band_nets $index [list $driver_y $entry]
}
set trunks {}
dict for {index members} $band_nets {
  lassign [lindex $bands $index] low high
  set members [lsort -integer -index 0 $members]
  set count [llength $members]
  set rank 0
  foreach member $members {
    lappend trunks [list [expr {int($low + ($rank + 0.5) * ($high - $low) / $count)}] [lindex $member 1]]
    incr rank
  }
}

# a trunk each way from the driver
set total_repeaters 0
foreach trunk $trunks {
  lassign $trunk trunk_y entry
  lassign $entry net driver loads
  lassign [pin_xy $driver] driver_x driver_y
  foreach direction {-1 1} {
    set side {}
    foreach iterm $loads {
      lassign [pin_xy $iterm] x y
      set reach [expr {$direction * ($x - $driver_x)}]
      if {$reach > 0 || ($direction == 1 && $reach == 0)} {
        lappend side [list $reach $y $iterm]
      }
    }
    if {![llength $side]} {
      continue
    }
    set side [lsort -integer -index 0 $side]
    set far [lindex $side end 0]
    set feed $net
    set next $step
    foreach load $side {
      lassign $load reach y iterm
      # repeaters up to this load, none within a quarter step of the far end
      while {$reach >= $next && $next <= $far - $step / 4} {
        set feed [long_wire_repeater $feed [expr {$driver_x + $direction * $next}] $trunk_y]
        incr total_repeaters
        set next [expr {$next + $step}]
      }
      if {$feed ne $net} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
  }
}

# Trunks may be kept to a range of layers. Kept to M4 to M7, the detailed router left 250 shorts on
# M6 in the rows above the lanes (Run 10), so the top leaves the choice to the router.
if {[info exists ::env(LONG_WIRE_LAYERS)]} {
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[string match long_wire_*_net [$net getName]]} {
      lappend trunk_nets [$net getName]
    }
  }
  source $::env(LAYOUT_HOOKS)
  keep_nets_on_layers [get_nets $trunk_nets] $::env(LONG_WIRE_LAYERS)
}

# The repeaters keep their size. The placement repair took them down to BUFx4f where paths met on
# ideal clocks, and they then took 115 to 160 ps a stage behind the tree.
set_dont_touch [get_cells long_wire_*]
utl::info FLW 951 "long wires: [llength $planned] nets over [ord::dbu_to_microns $span_limit] um, $total_repeaters repeaters every [ord::dbu_to_microns $step] um"
