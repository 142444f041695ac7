# The macro placer's result is replaced here, macro by macro, and its channel blockages go too.
# Each bank fills one half of the slice, west bank 0 and east bank 1, and bank 1 mirrors bank 0.
# Its eight data macros stand in four stacks of two, in two facing pairs with a logic channel
# between the stacks of a pair. The data macros' pins are on their west edge, so the west stack of
# a pair is mirrored (MY) and both face the channel. Tag macros and the recency macro stand in a
# column in each channel.

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# memories by role, bank and way, from their hierarchical names
array set roles {fakeram_256x128 data fakeram7_64x28 tag fakeregfile_64x64 recency}
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists roles($master)]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> bank]} {
    utl::error FLW 901 "no bank index in $name"
  }
  set indexes [regexp -all -inline {[0-9]+} [string range $name [string first bank $name] end]]
  set way [lindex $indexes end]
  if {$roles($master) eq "recency"} {
    set way 0
  }
  set key "$roles($master) $bank $way"
  if {[dict exists $found $key]} {
    utl::error FLW 902 "$name and [dict get $found $key] are both $key"
  }
  dict set found $key $name
}
foreach role {data tag recency} count {16 16 2} {
  set seen [llength [lsearch -all -index 0 [dict keys $found] $role]]
  if {$seen != $count} {
    utl::error FLW 903 "$seen $role macros found, $count expected"
  }
}

dict for {key name} $found {
  [$block findInst $name] setPlacementStatus UNPLACED
}

set data_width 16.72
set data_height 84.0
set tag_width 14.63
set tag_height 6.0
set recency_height 28.0
set site 0.054
set row 0.27

# four pairs of stacks across the core; what is left is channel
# The stacks of neighbouring pairs stand back to back. Their M4 edge shapes would be 20 nm apart
# if the stacks touched, under the M4 spacing rule, so each stack keeps half of a 0.432 um gap.
set back_gap 0.432
set pair_width [expr {$core_width / 4.0}]
set channel [expr {$pair_width - 2 * $data_width - $back_gap}]
if {$channel < 47.0} {
  utl::warn FLW 904 "channels of [format %.1f $channel] um leave rows of under 14 um beside the tag macros"
}
utl::info FLW 905 "data stacks 4 pairs, channel [format %.2f $channel] um"

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Data macros by way. A slot counts from the bank's outer stack inward, lower macro first. Synthesis
# builds the way mux of each bit from three gates, over ways 0 to 2, 3 to 5 and 6 to 7, so ways 0
# to 2 stand in the outer channel and 3 to 5 in the inner one, with 6 and 7 facing each other
# across the bank's middle. Only one gate's output and one of ways 6 and 7 then cross between the
# channels; with ways 0 to 3 outward, ways 4 and 5 crossed to the gate of ways 3 to 5 as well.
set data_slots {0 1 2 4 6 7 3 5}
dict for {key name} $found {
  lassign $key role bank way
  if {$role ne "data"} {
    continue
  }
  set slot [lindex $data_slots $way]
  if {$bank == 0} {
    set stack [expr {$slot / 2}]
  } else {
    set stack [expr {7 - $slot / 2}]
  }
  set pair [expr {$stack / 2}]
  set x [expr {$core_x + $pair * $pair_width + $back_gap / 2.0}]
  if {$stack % 2} {
    set x [expr {$x + $data_width + $channel}]
    set orient R0
  } else {
    set orient MY
  }
  set y [expr {$core_y + ($slot % 2) * ($data_height + 2 * $row)}]
  place_macro -macro_name $name -location [list [snap $x $site] [snap $y $row]] -orientation $orient
}

# Tag and recency macros: ways 0 to 3 in the bank's outer channel and 4 to 7 in its inner one, pins
# toward the middle of the bank, and the recency macro under the outer column, beside the read side
# of the bank. In the outer channels the lookup, the recency unit and the eviction buffer's tag
# inputs stand on the pin side of the column, beside the 478 pins of the tags and the recency
# macro, so the column stands 8 um from the outer stack, which leaves that stack's pins M3 and M5
# to pass it.
set outer_gap 8.0
set column_height [expr {4 * $tag_height + 3 * 2 * $row + 2 * $row + $recency_height}]
set column_y [expr {$core_y + ($core_height - $column_height) / 2.0}]
dict for {key name} $found {
  lassign $key role bank way
  if {$role eq "data"} {
    continue
  }
  if {$role eq "recency"} {
    set pair [expr {$bank == 0 ? 0 : 3}]
    set y $column_y
  } else {
    set pair [expr {$bank == 0 ? $way / 4 : 3 - $way / 4}]
    set y [expr {$column_y + $recency_height + 2 * $row + ($way % 4) * ($tag_height + 2 * $row)}]
  }
  set x [expr {$core_x + $pair * $pair_width + $back_gap / 2.0 + $data_width}]
  if {$pair == 0} {
    set x [expr {$x + $outer_gap}]
  } elseif {$pair == 3} {
    set x [expr {$x + $channel - $outer_gap - $tag_width}]
  } else {
    set x [expr {$x + ($channel - $tag_width) / 2.0}]
  }
  if {$pair % 2} {
    set orient R0
  } else {
    set orient MY
  }
  if {$role eq "recency" && $orient eq "MY"} {
    # pin edges line up with the tags above
    set x [expr {$x + $tag_width - 8.36}]
  }
  place_macro -macro_name $name -location [list [snap $x $site] [snap $y $row]] -orientation $orient
}

# Every wire between the two data macros of a stack crosses the middle of the channels beside the
# tag column, where M1 to M4 are blocked. Over the column's height the cells are held to a lower
# density: to 25% in the inner channels (pairs 1 and 2), so that the queues and the lookup leave
# room there and move outward, and to 30% in the outer ones, where the lookup, the recency unit and
# the eviction buffer stand beside the pins of the tags and the recency macro. The caps shape
# global placement only (density_release.tcl).
set column_top [expr {$column_y + $column_height}]
foreach pair {0 1 2 3} density {30 25 25 30} {
  set x0 [expr {$core_x + $pair * $pair_width + $back_gap / 2.0 + $data_width}]
  create_blockage -region [list $x0 [expr {$column_y - 10.0}] [expr {$x0 + $channel}] [expr {$column_top + 10.0}]] \
    -max_density $density
}

# The 0.54 um slit between the two macros of a stack is closed on M2 to M4. Left open, it drew the
# wires that cross the stacks at mid-height, more than its few tracks hold, while M6 over the
# stacks had room. The closure stops 0.5 um inside the stacks' pin edges: flush with them, its
# corner stood within M4 spacing of the wire into the upper macro's lowest pin.
set slit_inset 0.5
set block_layers {}
foreach name {M2 M3 M4} {
  lappend block_layers [[ord::get_db_tech] findLayer $name]
}
set gap_y0 [expr {$core_y + $data_height}]
set gap_y1 [expr {$gap_y0 + 2 * $row}]
foreach {from to} [list 0 0 1 2 3 4 5 6 7 7] {
  set x0 [expr {$core_x + ($from / 2) * $pair_width + $back_gap / 2.0 + ($from % 2) * ($data_width + $channel)}]
  set x1 [expr {$core_x + ($to / 2) * $pair_width + $back_gap / 2.0 + ($to % 2) * ($data_width + $channel) + $data_width}]
  foreach layer $block_layers {
    odb::dbObstruction_create $block $layer [ord::microns_to_dbu [expr {$x0 + $slit_inset}]] \
      [ord::microns_to_dbu $gap_y0] [ord::microns_to_dbu [expr {$x1 - $slit_inset}]] [ord::microns_to_dbu $gap_y1]
  }
}
