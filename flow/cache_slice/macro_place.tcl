# The macro placer's result is replaced here, macro by macro, and its channel blockages go too.
# Each bank fills one half of the slice, west bank 0 and east bank 1. Its eight data macros stand
# in four stacks of two, in two facing pairs with a logic channel between the stacks of a pair.
# The data macros' pins are on their west edge, so the west stack of a pair is mirrored (MY) and
# both face the channel. Tag macros and the recency macro sit in the middle of the channels.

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

# data macros: way w of bank b is in stack 4b + w/2, the lower macro for even w
dict for {key name} $found {
  lassign $key role bank way
  if {$role ne "data"} {
    continue
  }
  set stack [expr {4 * $bank + $way / 2}]
  set pair [expr {$stack / 2}]
  set x [expr {$core_x + $pair * $pair_width + $back_gap / 2.0}]
  if {$stack % 2} {
    set x [expr {$x + $data_width + $channel}]
    set orient R0
  } else {
    set orient MY
  }
  set y [expr {$core_y + ($way % 2) * ($data_height + 2 * $row)}]
  place_macro -macro_name $name -location [list [snap $x $site] [snap $y $row]] -orientation $orient
}

# tag and recency macros: a column in the middle of each channel, ways 0 to 3 in the west channel
# of the bank and ways 4 to 7 in the east one, pins toward the middle of the bank; the recency
# macro sits under the west column
set column_height [expr {4 * $tag_height + 3 * 2 * $row + 2 * $row + $recency_height}]
set column_y [expr {$core_y + ($core_height - $column_height) / 2.0}]
dict for {key name} $found {
  lassign $key role bank way
  if {$role eq "data"} {
    continue
  }
  if {$role eq "recency"} {
    set pair [expr {2 * $bank}]
    set y $column_y
  } else {
    set pair [expr {2 * $bank + $way / 4}]
    set y [expr {$column_y + $recency_height + 2 * $row + ($way % 4) * ($tag_height + 2 * $row)}]
  }
  set x [expr {$core_x + $pair * $pair_width + $back_gap / 2.0 + $data_width + ($channel - $tag_width) / 2.0}]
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
