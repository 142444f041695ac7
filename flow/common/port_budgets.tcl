# Worst setup and hold slack on the paths of each port group, at one corner, on the extraction
# given in PORT_SPEF (sign-off's, for the figures of the port budgets).

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

proc worst_slack {direction ports side} {
  if {![llength $ports]} {
    return "none"
  }
  set path [lindex [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format "%.1f" [get_property $path slack]]
}

# port groups
set groups {}
foreach core {0 1 2 3 4 5 6 7} {
  lappend groups core$core "core${core}_*"
}
lappend groups stash0 "stash0_*" stash1 "stash1_*" fabric_out "fabric_out_*" fabric_in "fabric_in_*" ring "ring_in_* ring_out_*"

puts "port budgets of $level at the $corner corner, extraction [file tail $::env(PORT_SPEF)]"
puts [format "%-12s %7s %7s  %10s %10s  %10s %10s" group inputs outputs "in setup" "in hold" "out setup" "out hold"]
foreach {group patterns} $groups {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {![llength $inputs] && ![llength $outputs]} {
    error "no port matches $patterns"
  }
  puts [format "%-12s %7d %7d  %10s %10s  %10s %10s" $group [llength $inputs] [llength $outputs] \
    [worst_slack from $inputs max] [worst_slack from $inputs min] \
    [worst_slack to $outputs max] [worst_slack to $outputs min]]
}
