# The register lines trimmed on extracted wires first (clock_line_trim.tcl, CLOCK_LINE_TRIM). Then
# hold, and the setup and slew misses that routing left, repaired on extracted wires: each round
# repairs, routes the changes and extracts again, and a round that loses is taken back. Late long
# nets are first routed again on the faster upper layers.
# the detailed routing step reads no cell list of its own, and the hold cells of the kit are barred
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYOUT_HOOKS)
set extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
if {[info exists ::env(CLOCK_LINE_TRIM)] && $::env(CLOCK_LINE_TRIM)} {
  source $::env(LEVEL_DIR)/clock_line_trim.tcl
}
repair_extracted 2 $::env(ROUTED_HOLD_MARGIN) $extract_args

# Then hold alone, as an edit of the routed design: the repair pads the ends that still miss, and
# only the cells and nets that it changed are placed and routed again, and extracted. Within the
# rounds above, hold repair stopped at the input ports' paths into the core ingress registers
# (-186.9 ps in Run 13); one such pass took them to -3.5 ps for 4 ps of setup.
# The passes aim at ROUTED_HOLD_PASS_MARGIN: sign-off's fast corner, on its minimum-RC extraction,
# read hold 30 ps short on five core ingress ends where the flow's own extraction found none (Run 15).
set pass_margin $::env(ROUTED_HOLD_PASS_MARGIN)
for {set pass 1} {$pass <= 2} {incr pass} {
  extract_for_timing $extract_args
  set hold [sta::worst_slack_cmd min]
  if {$hold >= $pass_margin * 1e-12} {
    break
  }
  open_edits
  repair_timing -hold -hold_margin $pass_margin
  set result [route_edits $extract_args]
  global_route -end_incremental
  utl::info FLW 980 "hold pass $pass on the routed design: $result"
}
