# laypnr's own repair settings, run before global placement and kept in the database for the
# later steps. At the top the cells take about a tenth of the free rows, so repair may trade
# area for speed: by default it values 1 % of the period at 1.2 % of area and takes back most
# of its buffering on the long lanes. Where the worst ends stay missed, it also closes the ends
# within reach, as its log asks (RSZ-9945).
# Its repair also cures nets that switching neighbours could disturb, which no limit of the
# specification asks for; on the routed top that took 82,000 buffers for the wires over the
# slices, against 13,000 for slew and load alone, so those cures are off there.
if {$::env(DESIGN_NAME) eq "stash_cache"} {
  set_opt_config -area_per_period 20 -close_reachable 1
  set_signoff_parts -noise_cures 0
}

# Sign-off wants a buffer at each port that switches; without this, repair takes out the port
# buffers of outputs that have no slew limit (RSZ-9982).
set_opt_config -keep_port_buffers 1
