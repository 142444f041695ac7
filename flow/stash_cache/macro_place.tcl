# The macro placer's result is replaced here, and its channel blockages go too. The slices stand
# in one row through the middle of the strip, u_slice0 at the west end, their core pins facing the
# north band.

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cache_slice"} {
    continue
  }
  if {![regexp {([0-9]+)$} [$inst getName] -> index]} {
    utl::error FLW 930 "no slice index in [$inst getName]"
  }
  dict set slices $index $inst
  $inst setPlacementStatus UNPLACED
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3 4 5}} {
  utl::error FLW 931 "slices found: [lsort [dict keys $slices]]"
}

set width [ord::dbu_to_microns [[[dict get $slices 0] getMaster] getWidth]]
set y [expr {$core_y + $::env(SOUTH_BAND)}]
dict for {index inst} $slices {
  set x [expr {$core_x + $index * ($width + $::env(SLICE_CHANNEL))}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
