export PLATFORM = asap7
export DESIGN_NAME = stash_cache
export DESIGN_NICKNAME = stash_cache
export LEVEL_DIR = $(PROJECT_DIR)/flow/stash_cache
export COMMON_DIR = $(PROJECT_DIR)/flow/common
export SLICE_DIR = $(PROJECT_DIR)/build/cache_slice/results

# libraries: the slice's abstract from its own placed run
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_DIR)/cache_slice.lef
export ADDITIONAL_LIBS = $(SLICE_DIR)/cache_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_DIR)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_DIR)/cache_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_DIR)/cache_slice_fast.lib

# constraints and wire prices
export SDC_FILE = $(PROJECT_DIR)/constraints/stash_cache_func.sdc
export SCAN_EN_FREE = 1
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/parasitics.tcl

# floorplan
# The six slices (330.912 x 170.91 um each) stand in one row, flush with the core's west and east
# edges and 9.72 um apart: 2,034.07 um. The north band is 132.03 um (489 rows) and the south band
# 54 um (200 rows), fixed at the RTL freeze; the wires that cross each cut of them are counted in
# Masan-SC plan, Strip. The strip is 2,036 x 359 um, 5.7 to 1.
export DIE_AREA = 0 0 2036.232 359.1
export CORE_AREA = 1.08 1.08 2035.152 358.02
export SLICE_CHANNEL = 9.72
export SOUTH_BAND = 54.0
export MACRO_PLACE_HALO = 2 2
# rows between slices would be under 14 um wide and get no taps, so the halo takes them all
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan: the top's own four chains, scan_in[51:48]
export SCAN_CHAINS = 4
export SCAN_PORT_BUFFER = BUFx4f_ASAP7_75t_R
export SCAN_FIRST_CHAIN = 48

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/regions.tcl
# The hubs stand where the arbitration reaches the far banks of its half (at most 630 um away, x <=
# 714 um in the west) and the responses of one half reach the other hub's merges (at most 860 um
# apart, x >= 588 um), each inside one tap of the clock spine.
export HUB_WEST_X = 650
export HUB_EAST_X = 1386
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
# The placer's trial repairs leave inverter pairs on the long nets, which the planned repeaters
# would then follow back and forth; it weights the nets by timing and leaves the netlist alone.
export GPL_KEEP_OVERFLOW = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(COMMON_DIR)/rebuffer.tcl
# Repeaters along the strip: a BUFx12f stage takes about 25 ps at the slow corner before its wire,
# and M4's 20 ohm and 0.19 fF per um put the best spacing near 115 um, M6's near 155 um.
export LONG_WIRE_SPAN = 250
export LONG_WIRE_STEP = 130
export LONG_WIRE_MAX_LOADS = 32
export LONG_WIRE_BUFFER = BUFx12f_ASAP7_75t_L
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/repair_cells.tcl

# clock tree
# The slices are sinks of the top's tree. Their views state their insertion delay (about 430 to
# 490 ps at the slow corner), and the tree clocks their pins that much ahead of the top's
# registers, so that registers on both sides of a slice port see one mean arrival.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_spine.tcl
export POST_CTS_TCL = $(COMMON_DIR)/clock_finish.tcl
export LEVEL_SDC = $(SDC_FILE)
export CLOCK_SPINE_BUFFER = BUFx16f_ASAP7_75t_L
# Routed, a stage of the spine or the line takes 17 to 20 ps at the slow corner. With four stages
# the top's registers met the clock at 413 ps on average and the slices' at 576 ps (their pin at
# 190 ps and 386 ps inside), so the line has nine stages more.
export CLOCK_REGISTER_DELAY_STAGES = 13
# In Run 8 the tree builder rooted most taps' trees in one band and crossed the slice to the other,
# 150 ps late, and clock gates and the trees behind them came 130 to 170 ps after the free leaves.
# The 250 um drop to the south line is taken as two stages. Gates start seven stages early in the
# north and eleven in the south, whose gates hold up to 400 registers each, and each then gets the
# delay cells that bring its registers to the mean of the free ones in its band.
export CLOCK_SOUTH_DROP_STAGES = 2
export CLOCK_GATE_ADVANCE_STAGES = 7
export CLOCK_SOUTH_GATE_ADVANCE_STAGES = 11
export CLOCK_GATE_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
# Input hold at the fast corner counts from a register near the mean, plus the 5% variation on the
# clock paths that the two do not share, so stash port 1's address registers, clocked 46 ps after
# the mean, needed about 130 ps of delay on each input (Run 17). The registers that the core and
# stash inputs reach through at most two logic cells (buffers and inverters not counted) hang on a
# branch that leaves their register line four stages before its end, and the balance and the
# routed trim keep their latest clock 10 ps ahead of the mean at the slow corner, and as far ahead
# in proportion at the fast one. That takes the data, address, valid and last bits and the core
# ingress write index; the handshake counters lie three or more cells deep, where the path gives
# hold and setup is the concern. Sign-off holds port registers to within 5% of the period (47.6 ps)
# of the mean, and the rounding down to whole stages can add up to 19 ps to the lead. The four
# stages let the line's end lose three stages before it meets the branch.
export CLOCK_PORT_INPUTS = core* stash*
export CLOCK_PORT_GATES = 2
export CLOCK_PORT_BRANCH_STAGES = 4
export CLOCK_PORT_LEAD = 10
export CLOCK_DETACHED_MASTERS =
export CLOCK_MEMORY_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
# Placement wires price the spine at about 45 ps a stage where the routed spine takes 17 to 20, so
# hold is repaired from the global routes on; at the tree it took 31,000 buffers for a skew that
# the routes do not have.
export CLOCK_HOLD_REPAIR = 0
# The ring clock runs 1,000 um from its pin on the west edge to the handshake at mid-strip, which the
# tree builder left as one wire of 2.7 ns slew unless told to put a buffer every 80 um.
export CTS_ARGS = -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L -max_slew 60 -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr half -distance_between_buffers 80
export SETUP_SLACK_MARGIN = 0
# The global-route estimate prices a spine stage at about 60 ps where the extracted spine takes 17
# to 20, so hold repaired there put chains of up to 27 buffers on paths that had no hold problem
# once routed (Run 7). Hold is repaired on the routed, extracted design instead, and the earlier
# steps take only ends that miss hold by over a nanosecond.
export HOLD_SLACK_MARGIN = -1000
export ROUTED_HOLD_MARGIN = 10
export ROUTED_HOLD_PASS_MARGIN = 40
# Before global routing (route_limits.tcl): the clock nets above the leaves take twice the width and
# spacing on M4 to M7. On Run 12's tree, global-route setup went from -475.3 to -459.9 ps and its
# total from -793 to -708 ns. Holding every signal net over 60 um to 1.2 times its spread
# (ROUTE_LIMIT_SPAN, ROUTE_LIMIT_SLACK) took it to -509.3 ps, and both together to -563.7 ps, so
# that stays unset.
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_limits.tcl
export CLOCK_TRUNK_NDR = 1
# After detailed routing (route_repair.tcl): the register lines and the clock gates' delay cells
# trimmed on extracted wires (clock_line_trim.tcl), the repair rounds, then hold passes as edits of
# the routed design.
export CLOCK_LINE_TRIM = 1
export POST_DETAIL_ROUTE_TCL = $(LEVEL_DIR)/route_repair.tcl

# finish
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report_rc.tcl
