source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock crossings
# clk and ring_clk are asynchronous. Every crossing is a request or acknowledge into a two-flop
# synchronizer, or data that the sender holds steady until the handshake has passed both
# synchronizers, so one period of clk bounds each path and no hold check applies.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in function; the flow leaves it free so that the shift paths get hold repair
if {![info exists ::env(SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {![info exists ::env(BLOCK_VIEW)]} {
  # Free, scan_en would be timed to every scan flop and clock gate in one functional period. It
  # only changes between shift cycles, so the flow bounds its paths by the 10 ns shift period.
  # A block's timing view keeps the plain arcs.
  set_max_delay 10000 -from [get_ports scan_en]
}

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# core ports
set outside [at_mean_arrival clk]
set core_inputs [get_ports {core*_req_valid core*_req_addr* core*_req_write core*_req_data* core*_req_id*}]
set_input_delay {*}$outside -max 430 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 430 [get_ports {core*_req_ready core*_rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {core*_req_ready core*_rsp_*}]

# stash ports
set_input_delay {*}$outside -max 475 [get_ports {stash*_valid stash*_addr* stash*_data* stash*_last}]
set_input_delay {*}$outside -min 0 [get_ports {stash*_valid stash*_addr* stash*_data* stash*_last}]
set_output_delay {*}$outside -max 475 [get_ports stash*_credit]
set_output_delay {*}$outside -min 0 [get_ports stash*_credit]

# fabric ports
set fabric_inputs [get_ports {fabric_in_valid fabric_in_kind* fabric_in_addr* fabric_in_id* fabric_in_data* fabric_in_last fabric_out_ready}]
set fabric_outputs [get_ports {fabric_out_valid fabric_out_kind* fabric_out_addr* fabric_out_id* fabric_out_data* fabric_out_last fabric_in_ready}]
set_input_delay {*}$outside -max 380 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 380 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# scan
# The last chain, scan_in[51] to scan_out[51], holds the ring_clk flops, so its pins are on ring_clk.
set clk_scan_in [delete_from_list [get_ports {scan_en scan_in*}] [get_ports {scan_in[51]}]]
set clk_scan_out [delete_from_list [get_ports scan_out*] [get_ports {scan_out[51]}]]
set_input_delay {*}$outside -max 400 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 400 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# ring ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 400 [get_ports {scan_in[51]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[51]}]
set_output_delay {*}$ring_outside -max 400 [get_ports {scan_out[51]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[51]}]

# resets
# rst_n and ring_rst_n are asserted asynchronously and reach only reset synchronizers (the top's,
# the ring node's and one in each slice), which release them on the second clock edge. Each is held
# low for at least four cycles of its clock, so a bound of two clk periods keeps the assertion within
# that time across the strip, and no hold check applies.
set_max_delay 1904 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
