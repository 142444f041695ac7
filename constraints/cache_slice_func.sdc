source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 952 [get_ports clk]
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
# the block's timing views are written without a driver on the clock, which they would count
# into every arc
set driven [all_inputs]
if {[info exists ::env(BLOCK_VIEW)]} {
  set driven [delete_from_list $driven [get_ports {clk}]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 6 [all_outputs]

# port budgets, from the top's registers
# The bank arbiter (edge 4), the response grant, the stash arbiter and the egress chain stage stand
# within about 100 um of the slice edge, so their paths spend 150 ps outside (clock to output and
# wire), 250 ps where the chain stage answers through logic. Fills, configuration and the response,
# credit and status outputs run to or from mid-strip, up to 1,000 um, so they take 600 ps outside.
# slice_id is tied at the top and takes the near budget.
set outside [at_mean_arrival clk]
set near_inputs [get_ports {core_valid* core_addr* core_beat* core_write* core_data* core_id* core_port* stash_valid* stash_addr* stash_port* stash_data* stash_last* rsp_send* follower_rank5 slice_id*}]
set_input_delay {*}$outside -max 150 $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs
set_input_delay {*}$outside -max 250 [get_ports fabric_ready*]
set_input_delay {*}$outside -min 0 [get_ports fabric_ready*]
set far_inputs [get_ports {fill_valid fill_id* fill_data* core_way_mask* stash_way_mask*}]
set_input_delay {*}$outside -max 600 $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs
set near_outputs [get_ports {core_free* stash_free* fabric_valid* fabric_kind* fabric_addr* fabric_id* fabric_data* fabric_last*}]
set_output_delay {*}$outside -max 400 $near_outputs
set_output_delay {*}$outside -min 0 $near_outputs
set far_outputs [get_ports {stash_done* rsp_valid* rsp_id* rsp_port* rsp_data* rsp_ahead* duel_mru_miss* duel_alt_miss* parity_error* init_done}]
set_output_delay {*}$outside -max 600 $far_outputs
set_output_delay {*}$outside -min 0 $far_outputs

# scan
set_input_delay {*}$outside -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 400 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# reset
# rst_n is asserted asynchronously and only reaches the reset synchronizer, which releases it on
# the second clock edge. It is held low for at least four clk cycles, so a bound of two periods
# keeps its assertion within that time, and no hold check applies.
set_max_delay 1904 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# recency loop
# The first ECO adds about 40 gates a bank to this loop, so the base keeps it 100 ps inside the
# period; synthesis and repair would otherwise size it down to the clock like any other path.
set_max_delay 852 -to [get_pins -hierarchical {*u_recency.update_word*/D *u_recency.write_word*/D}]
