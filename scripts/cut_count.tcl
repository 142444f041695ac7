# Nets whose pins lie on both sides of a vertical cut through a band, and the band's horizontal
# tracks on the routing layers, for each cut named.
#   DB=...odb BAND="y1 y2" CUTS="x ..." (um), in a layout session

foreach name {DB BAND CUTS} {
  if {![info exists ::env($name)]} {
    puts stderr "cut_count: $name is not set"
    exit 1
  }
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign $::env(BAND) band_low band_high
set low [ord::microns_to_dbu $band_low]
set high [ord::microns_to_dbu $band_high]
set cuts [lmap x $::env(CUTS) {ord::microns_to_dbu $x}]
array set crossing {}
foreach cut $cuts {
  set crossing($cut) 0
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set inside 1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$y < $low || $y > $high} {
      set inside 0
      break
    }
    lappend xs $x
  }
  if {!$inside || [llength $xs] < 2} {
    continue
  }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  foreach cut $cuts {
    if {$left < $cut && $right > $cut} {
      incr crossing($cut)
    }
  }
}

# tracks across the band on the horizontal routing layers
set tracks 0
set per_layer {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set name [$layer getName]
  if {[lsearch {M2 M4 M6} $name] < 0} {
    continue
  }
  set count [expr {int(($high - $low) / [$layer getPitch])}]
  lappend per_layer "$name $count"
  incr tracks $count
}
puts "cut_count: band $band_low to $band_high um, horizontal tracks [join $per_layer {, }] ($tracks in all)"
foreach cut $cuts {
  puts [format "cut_count: x = %.1f um, %d nets with pins in the band on both sides" \
    [ord::dbu_to_microns $cut] $crossing($cut)]
}
