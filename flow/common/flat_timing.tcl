# Timing of the finished top with the slices read as their routed netlists, at one corner and in one
# mode, in a session of that corner alone. VIEW picks what is timed: flat (the top and the six
# slices), top (the top over the slices' timing views) or slice (the slice alone).

set view $::env(VIEW)
set mode $::env(MODE)
set corner $::env(VIEW_CORNER)
set top_results $::env(TOP_RESULTS)
set slice_results $::env(SLICE_RESULTS)

proc need {path} {
  if {![file readable $path]} {
    error "flat timing: $path is missing"
  }
  return $path
}

# libraries and netlists
foreach lib $::env(VIEW_LIBS) {
  read_liberty [need $lib]
}
switch $view {
  flat {
    set level stash_cache
    read_verilog [need $slice_results/6_final.v]
    read_verilog [need $top_results/6_final.v]
  }
  top {
    set level stash_cache
    read_liberty [need $slice_results/cache_slice_$corner.lib]
    read_verilog [need $top_results/6_final.v]
  }
  slice {
    set level cache_slice
    read_verilog [need $slice_results/6_final.v]
  }
  default {
    error "flat timing: no view $view"
  }
}
set constraints [need $::env(PROJECT_DIR)/constraints/${level}_$mode.sdc]
link_design $level

# parasitics of the flow's own extraction, each slice's under its instance
set level_results [expr {$view eq "slice" ? $slice_results : $top_results}]
read_spef [need $level_results/6_final.spef]
set slices {}
if {$view eq "flat"} {
  set slice_spef [need $slice_results/6_final.spef]
  foreach slice [get_cells -filter "ref_name == cache_slice" *] {
    lappend slices [get_full_name $slice]
  }
  if {[llength $slices] != 6} {
    error "flat timing: [llength $slices] slices found, 6 expected"
  }
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# constraints with the built tree
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]

# The slices' constraints give their memories twice the derate, since these have a typical view
# only. Flat, the same memories are timed under the top's constraints, so the derate is set here too.
if {$view eq "flat"} {
  set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64}]
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}

# Every driver with loads must have parasitics. Tie cells and open macro outputs drive no wire.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "  no parasitics  $name"
    incr bare
  }
}
if {$bare} {
  error "flat timing: $bare driven nets have no parasitics"
}

# figures
puts "timing $view, $level, $mode mode, $corner corner"
if {[llength $slices]} {
  puts "  slices         [join $slices { }]"
}
puts "  parasitics     [join [regexp -all -inline {Found [0-9]+ [a-z ]+ drivers} $annotation] {, }]"
set setup_wns [sta::worst_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack -min]
set hold_failing [sta::endpoint_violation_count min]
puts [format "  setup WNS      %.1f ps" $setup_wns]
puts [format "  setup TNS      %.1f ps" [sta::total_negative_slack -max]]
puts [format "  setup failing  %d" $setup_failing]
puts [format "  hold WNS       %.1f ps" $hold_wns]
puts [format "  hold THS       %.1f ps" [sta::total_negative_slack -min]]
puts [format "  hold failing   %d" $hold_failing]

# each slice's own register ends, to set beside the slice timed alone
foreach slice $slices {
  set ends [get_pins -quiet [all_registers -data_pins] -filter "full_name =~ $slice/*"]
  if {![llength $ends]} {
    error "flat timing: no register ends found in $slice"
  }
  set setup [find_timing_paths -path_delay max -to $ends -group_path_count 1 -sort_by_slack]
  set hold [find_timing_paths -path_delay min -to $ends -group_path_count 1 -sort_by_slack]
  set setup_misses [find_timing_paths -path_delay max -to $ends -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set hold_misses [find_timing_paths -path_delay min -to $ends -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  puts [format "  %-14s setup WNS %.1f ps, failing %d, hold WNS %.1f ps, failing %d" $slice \
    [expr {[[lindex $setup 0] slack] * 1e12}] [llength $setup_misses] [expr {[[lindex $hold 0] slack] * 1e12}] [llength $hold_misses]]
}

# worst endpoints of each group, then the worst five paths in full
foreach {side name} {max setup min hold} {
  puts "worst $name paths"
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -format end
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  sta::report_path_ends [lrange $ends 0 4]
}

if {$view eq "flat"} {
  if {$setup_failing || $hold_failing} {
    puts "flat timing $mode $corner: missed, $setup_failing setup and $hold_failing hold endpoints"
  } else {
    puts "flat timing $mode $corner: met"
  }
}
