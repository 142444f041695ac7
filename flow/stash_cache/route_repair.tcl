# Hold, and the setup and slew misses that routing left, repaired on extracted wires: each round
# repairs, routes the changes and extracts again, and a round that loses is taken back. Late long
# nets are first routed again on the faster upper layers.
# the detailed routing step reads no cell list of its own, and the hold cells of the kit are barred
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -rounds 2 -setup_margin 0 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
