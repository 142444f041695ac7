export PLATFORM = asap7
export DESIGN_NAME = cache_slice
export DESIGN_NICKNAME = cache_slice
export LEVEL_DIR = $(PROJECT_DIR)/flow/cache_slice
export COMMON_DIR = $(PROJECT_DIR)/flow/common

# libraries
# LVT comes first, so flops and clock buffers are LVT; RVT holds the clock gate that the RTL
# instantiates
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram7_64x28.lef fakeregfile_64x64.lef)
export MACRO_LIBS = $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeram7_64x28.lib fakeregfile_64x64.lib)
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/cache_slice_func.sdc
export SCAN_EN_FREE = 1

# floorplan
# One stack of two data macros (2 x 84 um and a 0.54 um gap) sets the core's height, 625 rows. The
# width gives 55% utilization from the first synthesis with scan flops, 5,954 um2 of cells, 211
# of taps and 24,344 of macros: 328.752 um, four pairs of data stacks (2 x 16.72 um each) and
# their 48.75 um channels.
export DIE_AREA = 0 0 330.912 170.91
export CORE_AREA = 1.08 1.08 329.832 169.83
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export FASTROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# scan
export SCAN_CHAINS = 8
export SCAN_PORT_BUFFER = BUFx4f_ASAP7_75t_R
export SCAN_FIRST_CHAIN = 0

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/density_release.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
# The channels hold about a quarter of their area in cells. At a density of 0.60 the placer packed
# clumps of 60 to 74% after the tree and the repairs, and the wires of those clumps overflowed the
# layers over them. The placer makes room for wires where its routes reach 90% of the adjusted
# capacity, the aim that the layout tool itself takes for sign-off, since the tree and about 4,400
# hold buffers come after it. The placer's draw is fixed, so that runs repeat: with draw 2 global
# routing ends with no overflow, and draws 1 and 3 ended 1 and 4 tracks over (Run 22).
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9 -random_seed 2
export TNS_END_PERCENT = 100
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(COMMON_DIR)/repair_cells.tcl

# clock tree
# The tree is built at the slow corner to 60 ps of slew, the limit that sign-off sets at the
# typical corner, and its skew is bounded so that the port registers stay within 30 ps of the
# mean arrival.
export PRE_CTS_TCL = $(COMMON_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(COMMON_DIR)/clock_finish.tcl
export LEVEL_SDC = $(SDC_FILE)
export CLOCK_DETACHED_MASTERS = fakeram_256x128 fakeram7_64x28 fakeregfile_64x64
export CLOCK_MEMORY_BUFFER = BUFx8_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_HOLD_REPAIR = 1
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L -max_slew 60 -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr half
export SETUP_SLACK_MARGIN = 0
# 5 ps left a memory data input 3.8 ps short of hold at the fast corner once routed (run 5)
export HOLD_SLACK_MARGIN = 10

