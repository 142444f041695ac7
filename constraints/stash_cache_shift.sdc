source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# clock crossings
# The tester shifts both domains at 100 MHz from separate pins, and each domain has its own
# chains. The functional crossings keep their handshake bound of one clk period and no hold check.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# clk ports
# The tester drives and samples every port at 2 ns from the clock edge in shift.
set outside [at_mean_arrival clk]
# The last chain, scan_in[51] to scan_out[51], holds the ring_clk flops, so its pins are on ring_clk.
set clk_inputs [delete_from_list [all_inputs] [get_ports {clk ring_clk rst_n ring_rst_n scan_en ring_in_* scan_in[51]}]]
set_input_delay {*}$outside -max 2000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set clk_outputs [delete_from_list [all_outputs] [get_ports {ring_out_* scan_out[51]}]]
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# ring ports
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_* scan_in[51]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* scan_in[51]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_* scan_out[51]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_* scan_out[51]}]

# resets
# rst_n and ring_rst_n are asserted asynchronously and reach only reset synchronizers (the top's,
# the ring node's and one in each slice), which release them on the second clock edge. Each is held
# low for at least four cycles of its clock, so a bound of two clk periods keeps the assertion within
# that time across the strip, and no hold check applies.
set_max_delay 1904 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
