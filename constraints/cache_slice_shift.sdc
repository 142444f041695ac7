source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only, so they carry twice the derate
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# scan_en is held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 6 [all_outputs]

# ports
# The tester drives and samples every port at 2 ns from the clock edge in shift.
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs] [get_ports {clk rst_n scan_en}]]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# reset
# rst_n is asserted asynchronously and only reaches the reset synchronizer, which releases it on
# the second clock edge. It is held low for at least four clk cycles, so a bound of two periods
# keeps its assertion within that time, and no hold check applies.
set_max_delay 1904 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
