# laypnr's own commands behind the procedures that the scripts in flow/ call

# layer range for nets, kept by the routers and by repairs; nets behind new buffers take it over
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# greatest routed length of each net, in microns
proc keep_net_within {net microns} {
  set_net_routing -max_length $microns $net
}

# the repair on global routes may widen long late nets up to this many times
proc allow_wide_late_nets {times} {
  set_opt_config -wide_late_nets $times
}

# Small edits of a routed design: open_edits before them, route_edits after them. route_edits
# places and routes what changed, extracts again and returns a dict of overflow, edges, violations,
# setup, hold and tns; global_route -end_incremental closes the session.
proc open_edits {} {
  follow_edits
}

proc route_edits {extract_args} {
  return [follow_edits -detailed -extract_args $extract_args]
}

# setup, hold and limit repair on extracted wires, in rounds that route and extract again and are
# taken back when they lose
proc repair_extracted {rounds hold_margin extract_args} {
  repair_routed_timing -rounds $rounds -setup_margin 0 -hold_margin $hold_margin \
    -extract_args $extract_args
}

# extraction that the timer reads at once, with no SPEF file between
proc extract_for_timing {extract_args} {
  extract_parasitics -for_timing {*}$extract_args
}

# Repair of an edit of a routed design: setup without the last steps, which may change the clock
# tree, moving cells or placing a crowded die again; hold only at the ends that miss the margin.
proc repair_edit {hold_margin} {
  repair_timing -setup -skip_last_gasp -skip_placing_again -skip_cell_moves
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

# setup repair that moves no cell, for edits of a placed or routed design
proc repair_setup_in_place {passes} {
  repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves -max_passes $passes
}
