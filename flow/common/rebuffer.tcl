# Timing-driven placement keeps the buffers of its trial repairs, often two or three on one spot
# of a long wire. All buffers go before repair_design lays the long wires out afresh, and the
# ports get theirs back at once. The step reads its cell list only after this hook.
set_dont_use $::env(DONT_USE_CELLS)
remove_buffers
buffer_ports

if {[info exists ::env(LONG_WIRE_SPAN)]} {
  source $::env(COMMON_DIR)/long_wires.tcl
}
