# Before global routing of the top: limits on how long nets may wander, and wide clock trunks.
#
# In Run 12 the lanes' repeated wire took about 850 ps a mm once routed, against 615 ps a mm on
# the placement estimate, and one tap's first tree net took 145 ps over 239 um of wire that the
# estimate had priced at about 100 ps. Two remedies, each switched on by its setting:
#   1. ROUTE_LIMIT_SPAN: every signal net whose pins spread over that many um gets a greatest
#      length of ROUTE_LIMIT_SLACK times its spread plus 10 um; the router routes such nets first
#      and lets them give way last. Tried on Run 12's tree, it made global-route setup worse.
#   2. CLOCK_TRUNK_NDR: the clock nets above the leaves (the spine, the lines and the tree's upper
#      levels) get a rule of twice the width and spacing on M4 to M7, which halves their resistance.
#   3. WIDE_LATE_NETS: the repair on global routes may widen long late nets. Tried with 4 on top of
#      item 2, it gained 3 ps at global routing, and stays unset.

source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]

# the spread of a net's pins, in database units
proc pin_spread {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# 1. long signal nets
set limited 0
set nets [expr {[info exists ::env(ROUTE_LIMIT_SPAN)] && $::env(ROUTE_LIMIT_SPAN) ne "" ? [$block getNets] : {}}]
if {[llength $nets]} {
  set span_limit [ord::microns_to_dbu $::env(ROUTE_LIMIT_SPAN)]
  set slack $::env(ROUTE_LIMIT_SLACK)
}
foreach net $nets {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set spread [pin_spread $net]
  if {$spread <= $span_limit} {
    continue
  }
  set limit [expr {$slack * [ord::dbu_to_microns $spread] + 10.0}]
  keep_net_within [get_nets [$net getName]] [format %.1f $limit]
  incr limited
}
if {[llength $nets]} {
  utl::info FLW 970 "route limits: $limited signal nets over $::env(ROUTE_LIMIT_SPAN) um held to $slack times their spread"
}

# 2. clock nets above the leaves
set trunks 0
set nets [expr {[info exists ::env(CLOCK_TRUNK_NDR)] && $::env(CLOCK_TRUNK_NDR) ne "" ? [$block getNets] : {}}]
if {[llength $nets]} {
  create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
}
foreach net $nets {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set feeds_buffer 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feeds_buffer 1
    }
  }
  if {$feeds_buffer} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
if {[llength $nets]} {
  utl::info FLW 971 "route limits: $trunks clock nets above the leaves on twice the width and spacing"
}

# 3. WIDE_LATE_NETS: the repair on global routes may give long late nets a rule that keeps the
#    next tracks free and widens them up to that many times from the third layer up
if {[info exists ::env(WIDE_LATE_NETS)] && $::env(WIDE_LATE_NETS) ne ""} {
  allow_wide_late_nets $::env(WIDE_LATE_NETS)
  utl::info FLW 972 "route limits: long late nets may be widened up to $::env(WIDE_LATE_NETS) times"
}

# 4. LONG_WIRE_ROUTE_LAYERS: the nets that the long wires' repeaters drive keep to these layers. In
#    Run 15 such a 130 um segment of a lane ran 65 um on M2 and took 94 ps of wire. Tried with
#    M4-M7 on Run 13's tree: global-route overflow 11,600 -> 19,384 tracks and setup -459.9 ->
#    -531.8 ps there, so it stays unset.
if {[info exists ::env(LONG_WIRE_ROUTE_LAYERS)] && $::env(LONG_WIRE_ROUTE_LAYERS) ne ""} {
  set trunk_nets {}
  foreach inst [$block getInsts] {
    if {[string match long_wire_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend trunk_nets [$output getName]
      }
    }
  }
  keep_nets_on_layers [get_nets $trunk_nets] $::env(LONG_WIRE_ROUTE_LAYERS)
  utl::info FLW 973 "route limits: [llength $trunk_nets] nets of the long wires' repeaters on $::env(LONG_WIRE_ROUTE_LAYERS)"
}
