# Figures of one saved stage, read afresh: outline, utilization, flavours and, once placed,
# setup timing at the slow corner with the functional constraints.

set level $::env(LEVEL)
set stage $::env(STAGE)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}
proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

# cells by kind
set macro_area 0.0
set tap_area 0.0
set cell_area 0.0
set cells 0
set scan_flops 0
set plain_flops 0
array set flavour {L 0 R 0 SL 0}
array set orientations {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    incr orientations([$master getName],[$inst getOrient])
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $size}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $size}]
  incr scan_flops [string match SDFH* $name]
  incr plain_flops [string match DFF* $name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    incr flavour($vt)
  }
}
set core_area [area [$block getCoreArea]]

puts "floorplan $level $stage"
puts [format "  die            %.3f x %.3f um" [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]]]
puts [format "  core           %.3f x %.3f um, at (%.3f, %.3f)" [microns [[$block getCoreArea] dx]] \
  [microns [[$block getCoreArea] dy]] [microns [[$block getCoreArea] xMin]] [microns [[$block getCoreArea] yMin]]]
puts [format "  utilization    %.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over %.0f um2 of core)" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}] $cell_area $tap_area $macro_area $core_area]
puts [format "  cells          %d (scan flops %d, plain flops %d)" $cells $scan_flops $plain_flops]
puts [format "  flavours       LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" [expr {100.0 * $flavour(L) / $cells}] \
  [expr {100.0 * $flavour(R) / $cells}] [expr {100.0 * $flavour(SL) / $cells}]]
foreach key [lsort [array names orientations]] {
  puts "  macros         $key $orientations($key)"
}

# signal wires across mid-strip, by band, where the level holds slices
set slice_bottom ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cache_slice"} {
    set box [$inst getBBox]
    set slice_bottom [expr {$slice_bottom eq "" ? [$box yMin] : min($slice_bottom, [$box yMin])}]
    set slice_top [expr {[info exists slice_top] ? max($slice_top, [$box yMax]) : [$box yMax]}]
  }
}
if {$slice_bottom ne "" && [string match 3_* $stage]} {
  set core [$block getCoreArea]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set slack [ord::microns_to_dbu 1.0]
  array set crossing {north 0 south 0 both 0}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2 || [tcl::mathfunc::min {*}$xs] >= $middle || [tcl::mathfunc::max {*}$xs] <= $middle} {
      continue
    }
    if {[tcl::mathfunc::min {*}$ys] >= $slice_top - $slack} {
      incr crossing(north)
    } elseif {[tcl::mathfunc::max {*}$ys] <= $slice_bottom + $slack} {
      incr crossing(south)
    } else {
      incr crossing(both)
    }
  }
  puts "wires across mid-strip"
  puts "  north band     $crossing(north)"
  puts "  south band     $crossing(south)"
  puts "  both bands     $crossing(both)"
}

if {![regexp {^[345]_} $stage]} {
  exit
}

# timing with the functional constraints: scan_en held low, port budgets from the tree once built
set routed [string match 5_* $stage]
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT_DIR)/constraints/${level}_func.sdc
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}
source $::env(PARASITICS)
set wires "placement"
if {$routed && ![catch {estimate_parasitics -global_routing}]} {
  set wires "global-route"
} else {
  estimate_parasitics -placement
}

puts "timing $level $stage, slow corner, $wires parasitics"
puts [format "  setup WNS      %.1f ps" [sta::worst_slack -max]]
puts [format "  setup TNS      %.1f ps" [sta::total_negative_slack -max]]
puts [format "  failing ends   %d" [sta::endpoint_violation_count max]]
puts [format "  hold WNS       %.1f ps" [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1

# recency loop: the registers that write the recency macros, whatever their names
set recency [get_cells -filter "ref_name == fakeregfile_64x64" *]
if {[llength $recency]} {
  set write_data [get_pins -of_objects $recency -filter "lib_pin_name =~ wdata_in*"]
  set update [get_fanin -to $write_data -startpoints_only -only_cells]
  puts "recency loop, [llength $update] update registers"
  report_checks -path_delay max -to $update -group_path_count 1 -digits 1
}

write_def $::env(RESULTS_DIR)/$stage.def
