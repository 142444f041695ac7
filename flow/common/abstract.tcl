# LEF and one corner's timing view of a finished level. The view is written in a session of its own
# corner; with several corners loaded, every view takes the slow clock-to-output.

set level $::env(LEVEL)
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The flow's constraints with scan_en free, so that the shift arcs are in the view too, and no
# driver on the clock, which the view would count into every arc. The built tree is propagated, so
# the arcs count from the block's clock pin and the view states the tree's insertion delay.
set ::env(SCAN_EN_FREE) 1
set ::env(BLOCK_VIEW) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name ${level}_$corner $::env(RESULTS_DIR)/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$level.lef
}
