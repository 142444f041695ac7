# The top's clock runs in a balanced spine before the tree builder sees it. From the clk pin in
# the middle of the north edge, a binary tree of repeaters along the north band splits the strip
# in halves, quarters and eighths: every branch is 1/16 of the core's width long (127 um), and
# every one of the eight taps is eight repeaters from the pin, with equal wire.
#
# Each slice clock pin hangs on the nearest tap through a buffer of its own. The slices' registers
# sit about 440 ps (slow corner) behind their pin, so the top's registers of every tap hang on a
# delay line of equal length behind the tap, and the tree builder builds their leaves below it.
# The line's length is set so that the top's registers and the slices' registers meet one mean
# arrival, as the slices' port budgets assume.

source $::env(COMMON_DIR)/clock_prepare.tcl
source $::env(LEVEL_DIR)/clock_procs.tcl

# The regions held the units to their places through placement. The tree's buffers and delay cells
# join none of them, and around the hubs, where the regions are dense, their legalization found no
# room (3,491 sites short, Run 28), so the regions go before the tree and the placed cells stay
# where they stand.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set repeater [$db findMaster $::env(CLOCK_SPINE_BUFFER)]
if {$repeater eq "NULL"} {
  utl::error FLW 940 "no master $::env(CLOCK_SPINE_BUFFER) for the clock spine"
}

# the spine's line in the north band, above the bank arbiters
set slice_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cache_slice"} {
    set top [[$inst getBBox] yMax]
    set slice_top [expr {$slice_top eq "" ? $top : max($slice_top, $top)}]
  }
}
if {$slice_top eq ""} {
  utl::error FLW 941 "no cache_slice instances found for the clock spine"
}
set north_y [expr {$slice_top + [ord::microns_to_dbu 50.0]}]
set width [$core dx]
set middle [expr {[$core xMin] + $width / 2}]
set segment [expr {$width / 16}]

set source [[$block findBTerm clk] getNet]
set sinks [$source getITerms]

# the flow sources this file inside a procedure, so the helpers read the spine's settings globally
set ::spine_block $block
set ::spine_repeater $repeater
set ::spine_y $north_y

proc spine_buffer {name input x} {
  set inst [odb::dbInst_create $::spine_block $::spine_repeater $name]
  $inst setLocation [expr {int($x)}] $::spine_y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::spine_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# a branch of count segments from x toward x + step * count, one repeater a segment
proc spine_branch {name input x step count} {
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set net [spine_buffer ${name}_$index $net [expr {$x + $step * $index}]]
  }
  return $net
}

set root [spine_buffer clock_spine_root $source $middle]
set taps {}
foreach half {-1 1} {
  set half_x [expr {$middle + $half * 4 * $segment}]
  set half_net [spine_branch clock_spine_h[expr {($half + 1) / 2}] $root $middle [expr {$half * $segment}] 4]
  foreach quarter {-1 1} {
    set quarter_x [expr {$half_x + $quarter * 2 * $segment}]
    set quarter_name clock_spine_h[expr {($half + 1) / 2}]q[expr {($quarter + 1) / 2}]
    set quarter_net [spine_branch $quarter_name $half_net $half_x [expr {$quarter * $segment}] 2]
    foreach eighth {-1 1} {
      set tap_x [expr {$quarter_x + $eighth * $segment}]
      set tap_net [spine_branch ${quarter_name}e[expr {($eighth + 1) / 2}] $quarter_net $quarter_x [expr {$eighth * $segment}] 1]
      lappend taps [list $tap_x $tap_net]
    }
  }
}

# Behind every tap, a delay line for the tap's registers in the north band and one in the south
# band, so that the tree builder never spans the slice between them. The south line starts with a
# drop of 250 um over the slice on M7, which counts for CLOCK_SOUTH_DROP_STAGES stages. Clock gates
# take lines of their own, shorter by CLOCK_GATE_ADVANCE_STAGES in the north and by
# CLOCK_SOUTH_GATE_ADVANCE_STAGES in the south, where the gates feed larger trees; each gate then
# gets the delay that its registers still need once the trees stand.
set slice_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cache_slice"} {
    set bottom [[$inst getBBox] yMin]
    set slice_bottom [expr {$slice_bottom eq "" ? $bottom : min($slice_bottom, $bottom)}]
  }
}
set south_y [expr {$slice_bottom - [ord::microns_to_dbu 5.0]}]
set band_split [expr {($slice_top + $slice_bottom) / 2}]
set north_stages $::env(CLOCK_REGISTER_DELAY_STAGES)
set south_stages [expr {$north_stages - $::env(CLOCK_SOUTH_DROP_STAGES)}]
set north_gate_stages [expr {max(1, $north_stages - $::env(CLOCK_GATE_ADVANCE_STAGES))}]
set south_gate_stages [expr {max(1, $south_stages - $::env(CLOCK_SOUTH_GATE_ADVANCE_STAGES))}]

# the output nets of a line's stages, first to last
proc delay_line {name input x y count} {
  set saved $::spine_y
  set ::spine_y $y
  set nets {}
  set net $input
  for {set stage 1} {$stage <= $count} {incr stage} {
    set net [spine_buffer ${name}_$stage $net $x]
    lappend nets $net
  }
  set ::spine_y $saved
  return $nets
}

# The registers that the core and stash inputs feed take a branch of their own that leaves the
# register line CLOCK_PORT_BRANCH_STAGES stages before its end, so that they share most of the line
# with the registers beside them. The balance then sets the branch's length so that they are
# clocked ahead of the mean that the port budgets count from.
set ports [port_registers $::env(CLOCK_PORT_INPUTS) $::env(CLOCK_PORT_GATES)]
proc port_branch {name line_input line_nets x y} {
  set from [expr {[llength $line_nets] - $::env(CLOCK_PORT_BRANCH_STAGES) - 1}]
  set input [expr {$from < 0 ? $line_input : [lindex $line_nets $from]}]
  return [lindex [delay_line $name $input $x $y $::env(CLOCK_PORT_BRANCH_STAGES)] end]
}

set register_taps {}
set gate_offset [ord::microns_to_dbu 4.0]
foreach tap $taps {
  lassign $tap tap_x tap_net
  set name [regsub {_net$} [$tap_net getName] {}]
  set north_line [delay_line ${name}_north_delay $tap_net $tap_x $north_y $north_stages]
  set north_gate_net [lindex [delay_line ${name}_north_gates $tap_net [expr {$tap_x + $gate_offset}] $north_y $north_gate_stages] end]
  set north_port_net [port_branch ${name}_north_ports $tap_net $north_line [expr {$tap_x - $gate_offset}] $north_y]
  set ::spine_y $south_y
  set drop_net [spine_buffer ${name}_drop $tap_net $tap_x]
  set gate_drop_net [spine_buffer ${name}_gate_drop $tap_net [expr {$tap_x + $gate_offset}]]
  set ::spine_y $north_y
  set south_line [delay_line ${name}_south_delay $drop_net $tap_x $south_y $south_stages]
  set south_gate_net [lindex [delay_line ${name}_south_gates $gate_drop_net [expr {$tap_x + $gate_offset}] $south_y $south_gate_stages] end]
  set south_port_net [port_branch ${name}_south_ports $drop_net $south_line [expr {$tap_x - $gate_offset}] $south_y]
  lappend register_taps [list $tap_x $tap_net [lindex $north_line end] $north_gate_net [lindex $south_line end] \
    $south_gate_net $north_port_net $south_port_net]
}
set register_taps [lsort -integer -index 0 $register_taps]

# every sink moves to the tap of its eighth of the strip: a slice pin through its own buffer
# beside it, a register or clock gate onto the line of its band, a port register onto the branch
set moved 0
set slice_pins 0
set port_sinks 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[string match clock_spine_* [$inst getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set index [expr {min(7, max(0, int(($x - [$core xMin]) / (2 * $segment))))}]
  lassign [lindex $register_taps $index] tap_x tap_net north_net north_gate_net south_net south_gate_net \
    north_port_net south_port_net
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    set buffer [odb::dbInst_create $block $repeater clock_spine_slice_[incr slice_pins]]
    $buffer setLocation [expr {int($x)}] [expr {int($y) + [ord::microns_to_dbu 2.0]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap_net
    set pin_net [odb::dbNet_create $block clock_spine_slice_${slice_pins}_net]
    $pin_net setSigType CLOCK
    [$buffer findITerm Y] connect $pin_net
    $iterm connect $pin_net
  } else {
    set band [expr {$y > $band_split ? "north" : "south"}]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $iterm connect [set ${band}_gate_net]
    } elseif {[dict exists $ports [$inst getName]]} {
      $iterm connect [set ${band}_port_net]
      incr port_sinks
    } else {
      $iterm connect [set ${band}_net]
    }
  }
  incr moved
}

# The ring clock reaches the configuration handshake at mid-strip, 1,100 um from its pin. The tree
# builder left that as one wire with a slew nine times the limit (Run 10), so sinks beyond two
# segments from the pin take a repeater line along the band, and the tree builder starts at its end.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_x [[[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox] xMin]
set far_sinks {}
set far_x 0
foreach iterm [$ring_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  if {[$iterm isInputSignal] && $x - $ring_x > 2 * $segment} {
    lappend far_sinks $iterm
    set far_x [expr {max($far_x, $x)}]
  }
}
set ring_line_net ""
if {[llength $far_sinks]} {
  set count [expr {int(($far_x - $ring_x) / $segment)}]
  set ring_line_net [spine_branch clock_spine_ring $ring_net $ring_x $segment $count]
  foreach iterm $far_sinks {
    $iterm disconnect
    $iterm connect $ring_line_net
  }
}

set line_nets {}
if {$ring_line_net ne ""} {
  lappend line_nets [$ring_line_net getName]
}
foreach tap $register_taps {
  foreach net [lrange $tap 2 end] {
    if {[llength [$net getITerms]] > 1} {
      lappend line_nets [$net getName]
    }
  }
}
set line_nets [lsort -unique $line_nets]

# line ends and gate buffers that no sink took are taken out again, back to the last one in use
set unused 1
while {$unused} {
  set unused 0
  foreach inst [$block getInsts] {
    if {![string match clock_spine_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set unused 1
    }
  }
}

# The spine keeps to M6 and M7, whose straps are the widest signal layers, as its delays were
# counted; it and its line stay as built.
set spine_nets {}
foreach inst [$block getInsts] {
  if {[string match clock_spine_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    lappend spine_nets [[$inst findITerm Y] getNet]
  }
}
source $::env(LAYOUT_HOOKS)
keep_nets_on_layers [get_nets [lmap net $spine_nets {$net getName}]] M6-M7

# The tree builder takes the taps, the nets behind the clock gates, which it would otherwise leave
# unbuffered, and the ring clock from its pin.
set tap_names $line_nets
set gated 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tap_names [[[$inst findITerm GCLK] getNet] getName]
    incr gated
  }
}
lappend tap_names [[[$block findBTerm ring_clk] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tap_names}"
utl::info FLW 942 "clock spine: [llength $taps] taps, $moved sinks moved, $slice_pins slice pins, segment [format %.1f [ord::dbu_to_microns $segment]] um, $gated clock gates, $port_sinks port registers on branches"
