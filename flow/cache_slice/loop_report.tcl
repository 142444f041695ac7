# Setup slack of the recency loop at the slow corner, on a given extraction. The loop ends at the
# update and write-port registers of each bank's recency unit. Where the constraints bound these
# ends inside the period, the bound is then taken off and the slack against the clock given too.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(LOOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LOOP_SPEF)

set pins [get_pins -hierarchical {*u_recency.update_word*/D *u_recency.write_word*/D}]
if {[llength $pins] != 128} {
  error "loop: [llength $pins] loop ends, 128 expected"
}

proc report_loop {label} {
  foreach bank {0 1} {
    set ends [get_pins -hierarchical "g_bank\\\[$bank\\\].u_bank.u_recency.*_word*/D"]
    set path [find_timing_paths -to $ends -path_delay max -group_path_count 1 -endpoint_path_count 1]
    puts [format "loop %s bank %d: slack %.1f ps, from %s to %s" $label $bank [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

report_loop "as constrained"
unset_path_exceptions -to $pins
report_loop "against the clock"
