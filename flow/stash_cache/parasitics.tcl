source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices every signal wire at a mean over M2 to M7, about 32 ohm/um, which buffers
# the strip's long lanes as if they ran on M2 and M3. They route on M4 to M7, so signal and clock
# wires are priced on M4 and M5, the slower pair of these (20 ohm/um).
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layers {M4 M5}
