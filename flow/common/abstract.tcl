# LEF and one corner's timing view of a placed level. The view is written in a session of its own
# corner; with several corners loaded, every view takes the slow clock-to-output.

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# the flow's constraints, scan_en free so that the shift arcs are in the view too, and no driver on
# the clock
set ::env(SCAN_EN_FREE) 1
set ::env(BLOCK_VIEW) 1
read_sdc $::env(PROJECT_DIR)/constraints/${level}_func.sdc
source $::env(PARASITICS)
estimate_parasitics -placement

# arcs count from the block's clock pin
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $::env(RESULTS_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$level.lef
}
