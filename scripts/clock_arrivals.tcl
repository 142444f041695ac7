# Clock arrival at every register of a finished level, with its cell and place, for finding where
# the spread of the tree comes from.
#   VIEW_LIBS="..." DB=6_final.odb SPEF=6_final.spef SDC=... OUT=arrivals.tsv, in a layout session

foreach name {VIEW_LIBS DB SPEF SDC OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "clock_arrivals: $name is not set"
    exit 1
  }
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set out [open $::env(OUT) w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(DFF|SDF|ICG)} $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    continue
  }
  lassign [[$block findInst [get_full_name $cell]] getLocation] x y
  puts $out [join [list [get_full_name $pin] $master $arrival [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \t]
  incr count
}
close $out
if {$count == 0} {
  puts stderr "clock_arrivals: no register clock pin has an arrival"
  exit 1
}
puts "clock_arrivals: $count clock pins written to $::env(OUT)"
