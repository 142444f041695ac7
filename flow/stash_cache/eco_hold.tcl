# Hold repair on the finished top, as an edit of its routed database. Sign-off reads hold on its
# own extraction and finds port inputs short at the fast corner that the flow's extraction reads
# met (Run 19), so the repair reads sign-off's parasitics of the same layout. The slow corner is
# loaded beside the fast one, so that the repair weighs setup there too. Only the cells and nets
# that the repair changes are placed and routed again.
#
# With two corners loaded, the port budgets count from the register whose clock arrives nearest
# the mean at both corners. At the fast corner that register's clock came 8.8 ps later than that of
# the register which sign-off takes there, one corner a session (Run 21), and the margin allows
# for it.
source $::env(LAYOUT_HOOKS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
source $::env(PARASITICS)
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

# worst slack, failing ends and their sum, of one check at one corner
proc corner_figures {delay corner} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set ends 0
  set total 0.0
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0] {
    incr ends
    set total [expr {$total + [get_property $end slack]}]
  }
  return [format "%.1f ps (%d ends, %.1f ps)" $worst $ends $total]
}

proc report_eco_timing {label} {
  puts "eco $label: hold at fast [corner_figures min fast], setup at slow [corner_figures max slow]"
}

report_eco_timing "before, sign-off's extraction"

# hold buffers on the ends that miss, aiming above zero by the margin
remove_fillers
open_edits
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set result [route_edits [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
global_route -end_incremental
utl::info FLW 981 "hold edit routed: $result"
report_eco_timing "after, the flow's extraction"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/$::env(ECO_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(ECO_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(ECO_NAME).v
