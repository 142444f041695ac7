GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

# a layout session for an analysis script of the project's, on two threads
LAYOUT_SCRIPT = $(LAYPNR) -exit -no_splash -threads 2

# an OpenROAD session for scripts that only read a DEF
LAYOUT_SHELL ?= openroad -exit -no_init -no_splash

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT

# slow corner, every flavour; the macros have a typical view only
slow_libs = $(foreach vt,$(VTS),$(addprefix $(ASAP7_LIBS)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
MACRO_LIBS := $(addprefix $(ASAP7_LIBS)/,fakeram_256x128.lib fakeram7_64x28.lib fakeregfile_64x64.lib)

# DFFHQx4 has no scan twin, scan flops come in only by the scan swap, and the RTL has no latches
# or falling-edge flops; the rest is the platform's own list. Clock gates come from the RTL alone.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* DFFL* DHL* DLL*
DONT_USE := $(SYNTH_DONT_USE) ICG*

# Repair in layout takes no SLVT in the slice, where it would otherwise pass the limit of a quarter
# of the cells. The top's repeaters drive lanes of up to 1,000 um, on which the smallest buffers
# are more than twice as slow per um as a strong one, so layout there starts at BUFx4f and may take
# SLVT for the strong buffers alone (9% of the top's cells).
slvt_cells = $(shell zcat -f $(foreach lib,$(slow_libs),$(if $(findstring _SLVT_,$(lib)),$(lib))) | sed -n 's/^ *cell *( *"*\([A-Za-z0-9_]*_SL\)"* *).*/\1/p')
strong_slvt_buffers := $(foreach size,6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
dont_use_cache_slice := *_ASAP7_75t_SL
dont_use_stash_cache = BUFx2_* BUFx3_* BUFx4_* $(filter-out $(strong_slvt_buffers),$(slvt_cells))

PACKAGE := rtl/masan_pkg.sv
COMMON_RTL := $(wildcard rtl/common/*.sv)
SLICE_RTL := $(wildcard rtl/slice/*.sv)
TOP_RTL := $(wildcard rtl/top/*.sv)

sources_cache_slice = $(PACKAGE) $(COMMON_RTL) $(SLICE_RTL)
sources_stash_cache = $(PACKAGE) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)
blackboxes_cache_slice :=
blackboxes_stash_cache := cache_slice

# the top is synthesized against the slice's slow view
view_libs_cache_slice :=
view_libs_stash_cache := build/cache_slice/results/cache_slice_slow.lib

# saved stages are kept for restarts
.PRECIOUS: build/%/results/1_2_yosys.v build/%/results/2_floorplan.odb build/%/results/3_place.odb \
  build/%/results/4_cts.odb build/%/results/5_1_grt.odb build/%/results/5_route.odb

# one flow call for a level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(CURDIR)/build/$(1) \
  RESULTS_DIR=$(CURDIR)/build/$(1)/results \
  LOG_DIR=$(CURDIR)/build/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/build/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/build/$(1)/objects \
  OPENROAD_EXE=$(LAYPNR) \
  PRE_GLOBAL_PLACE_TCL=$(CURDIR)/tools/place_settings.tcl \
  LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE) $(dont_use_$(1))"

# synthesis
build/%/results/1_2_yosys.v: $$(sources_$$*) constraints/%_func.sdc tools/synth.tcl
	mkdir -p build/$*/results build/$*/logs build/$*/reports
	DESIGN_NAME=$* \
	SYNTH_OUT=$(CURDIR)/build/$*/synth \
	SYNTH_SOURCES="$(abspath $(sources_$*))" \
	SYNTH_BLACKBOXES="$(blackboxes_$*)" \
	SYNTH_LIBS="$(slow_libs)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(abspath $(view_libs_$*))" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_EFFORT=$(or $(SYNTH_EFFORT),medium) \
	SDC_FILE=$(CURDIR)/constraints/$*_func.sdc \
	NUM_CORES=$(THREADS) \
	$(GATESYN) tools/synth.tcl > build/$*/logs/1_2_synth.log 2>&1 || (tail -20 build/$*/logs/1_2_synth.log; false)
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" build/$*/logs/1_2_synth.log
	cp build/$*/synth/netlist.v build/$*/results/1_2_yosys.v
	cp constraints/$*_func.sdc build/$*/results/1_2_yosys.sdc
	cp build/$*/synth/cell_counts.txt build/$*/reports/synth_cell_counts.txt
	cat build/$*/reports/synth_cell_counts.txt | head -9

# a level's wire prices, where it has its own
parasitics = $(or $(wildcard $(CURDIR)/flow/$(1)/parasitics.tcl),$(PLATFORM_DIR)/setRC.tcl)

# laypnr session on a saved stage: utilization, timing at the slow corner and the placed DEF
report = PROJECT_DIR=$(CURDIR) LEVEL=$(1) STAGE=$(2) RESULTS_DIR=$(CURDIR)/build/$(1)/results \
  PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(call parasitics,$(1)) \
  SLOW_LIBS="$(slow_libs) $(MACRO_LIBS) $(abspath $(view_libs_$(1)))" \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/report_stage.tcl \
  > build/$(1)/reports/$(2)_summary.txt 2>&1 || (tail -30 build/$(1)/reports/$(2)_summary.txt; false)

# floorplan: netlist into the database, outline, macros, taps, grid, scan swap
build/%/results/2_floorplan.odb: build/%/results/1_2_yosys.v flow/%/config.mk flow/%/macro_place.tcl flow/%/pdn.tcl \
  flow/common/scan_swap.tcl $$(wildcard flow/$$*/parasitics.tcl flow/$$*/fastroute.tcl)
	$(call orfs,$*) do-1_synth do-floorplan
	$(call report,$*,2_floorplan)
	grep -A12 "^floorplan" build/$*/reports/2_floorplan_summary.txt

# placement: global placement, scan stitch, pins, timing-driven placement, repair, legalization
build/%/results/3_place.odb: build/%/results/2_floorplan.odb flow/%/pins.tcl flow/common/scan_stitch.tcl \
  flow/common/repair_cells.tcl flow/common/rebuffer.tcl flow/common/long_wires.tcl \
  $$(wildcard flow/$$*/regions.tcl flow/$$*/density_release.tcl) \
  tools/place_settings.tcl tools/layout_hooks.tcl
	$(call orfs,$*) do-place do-3_6_place_repair_timing
	cp build/$*/results/3_6_place_repair_timing.odb build/$*/results/3_place.odb

build/%/results/3_place.def: build/%/results/3_place.odb
	$(call report,$*,3_place)
	grep -A12 "^floorplan" build/$*/reports/3_place_summary.txt
	grep -A8 "^timing" build/$*/reports/3_place_summary.txt

# clock tree: the level's own preparation and finish around the tree builder
build/%/results/4_cts.odb: build/%/results/3_place.odb flow/common/clock_prepare.tcl flow/common/clock_finish.tcl \
  flow/common/scan_reorder.tcl flow/common/port_registers.tcl tools/layout_hooks.tcl \
  $$(wildcard flow/$$*/clock_spine.tcl flow/$$*/clock_gate_balance.tcl flow/$$*/clock_procs.tcl)
	$(call orfs,$*) do-cts
	$(call report,$*,4_cts)
	grep -A9 "^timing" build/$*/reports/4_cts_summary.txt

# global routing with repair on its wires, then detailed routing and fill cells
build/%/results/5_1_grt.odb: build/%/results/4_cts.odb tools/layout_hooks.tcl $$(wildcard flow/$$*/route_limits.tcl)
	$(call orfs,$*) do-grt
	$(call report,$*,5_1_grt)
	grep -A8 "^timing" build/$*/reports/5_1_grt_summary.txt

build/%/results/5_route.odb: build/%/results/5_1_grt.odb flow/common/port_registers.tcl tools/layout_hooks.tcl \
  $$(wildcard flow/$$*/route_repair.tcl flow/$$*/clock_line_trim.tcl flow/$$*/clock_procs.tcl)
	$(call orfs,$*) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist, parasitics and the merged GDS
build/%/results/6_final.gds: build/%/results/5_route.odb
	$(call orfs,$*) do-finish do-gds

# abstract of a finished level: LEF and a timing view for each corner, one corner a session
fast_libs = $(subst _SS_,_FF_,$(slow_libs))
typical_libs = $(subst _SS_,_TT_,$(slow_libs))
view = PROJECT_DIR=$(CURDIR) LEVEL=$(1) VIEW_CORNER=$(2) RESULTS_DIR=$(CURDIR)/build/$(1)/results \
  PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(call parasitics,$(1)) VIEW_LIBS="$(3) $(MACRO_LIBS)" \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/abstract.tcl \
  > build/$(1)/logs/abstract_$(2).log 2>&1 || (tail -30 build/$(1)/logs/abstract_$(2).log; false)

# clock tree figures of a finished level, one corner a session
clock_report = PROJECT_DIR=$(CURDIR) LEVEL=$(1) VIEW_CORNER=$(2) RESULTS_DIR=$(CURDIR)/build/$(1)/results PLATFORM_DIR=$(PLATFORM_DIR) \
  VIEW_LIBS="$(3) $(MACRO_LIBS) $(abspath $(subst _slow.lib,_$(2).lib,$(view_libs_$(1))))" \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/clock_report.tcl \
  > build/$(1)/reports/clock_$(2).txt 2>&1 || (tail -30 build/$(1)/reports/clock_$(2).txt; false)

.PHONY: $(foreach level,$(LEVELS),clock-report-$(level))
$(foreach level,$(LEVELS),clock-report-$(level)): clock-report-%: build/%/results/6_final.gds flow/common/clock_report.tcl \
  flow/common/port_registers.tcl
	$(call clock_report,$*,slow,$(slow_libs))
	$(call clock_report,$*,typ,$(typical_libs))
	$(call clock_report,$*,fast,$(fast_libs))
	grep -h -A3 "^clock tree" build/$*/reports/clock_slow.txt build/$*/reports/clock_typ.txt build/$*/reports/clock_fast.txt

# the same figures on the tree stage, with wires estimated from placement, to judge a tree before routing
.PHONY: $(foreach level,$(LEVELS),clock-report-cts-$(level))
$(foreach level,$(LEVELS),clock-report-cts-$(level)): clock-report-cts-%: build/%/results/4_cts.odb flow/common/clock_report.tcl \
  flow/common/port_registers.tcl
	CLOCK_STAGE=4_cts PARASITICS=$(call parasitics,$*) $(call clock_report,$*,slow,$(slow_libs))
	CLOCK_STAGE=4_cts PARASITICS=$(call parasitics,$*) $(call clock_report,$*,fast,$(fast_libs))
	grep -h -A3 "^clock tree\|launch minus\|clk registers" build/$*/reports/clock_slow.txt build/$*/reports/clock_fast.txt

build/cache_slice/results/cache_slice_slow.lib: build/cache_slice/results/6_final.gds flow/common/abstract.tcl
	$(call view,cache_slice,slow,$(slow_libs))
	$(call view,cache_slice,typ,$(typical_libs))
	$(call view,cache_slice,fast,$(fast_libs))

# Hold edit of the finished top on sign-off's extraction (flow/stash_cache/eco_hold.tcl), which
# sign-off's parasitics check writes. The edit writes 7_eco_hold.odb, .def and .v; it is not yet
# part of the layout that sign-off reads (runs/r21_top_hold_edit.rst).
fill_cells = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT_DIR=$(CURDIR) WORK_HOME=$(CURDIR)/build/$(1) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')
eco_hold = PROJECT_DIR=$(CURDIR) LEVEL=$(1) ECO_NAME=$(2) RESULTS_DIR=$(CURDIR)/build/$(1)/results \
  PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(call parasitics,$(1)) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
  SLOW_LIBS="$(slow_libs) $(MACRO_LIBS) $(abspath $(view_libs_$(1)))" \
  FAST_LIBS="$(fast_libs) $(MACRO_LIBS) $(abspath $(subst _slow.lib,_fast.lib,$(view_libs_$(1))))" \
  DONT_USE_CELLS="$(DONT_USE) $(dont_use_$(1))" FILL_CELLS="$(call fill_cells,$(1))" \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SPEF=$(abspath $(3)) \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/$(1)/eco_hold.tcl \
  > build/$(1)/logs/$(2).log 2>&1 || (tail -30 build/$(1)/logs/$(2).log; false)
ECO_HOLD_MARGIN ?= 25
ECO_EXTRACTION := build/signoff/stash_cache_parasitics

.PHONY: eco-hold
eco-hold: build/stash_cache/results/7_eco_hold.odb

$(ECO_EXTRACTION)/parasitics/FF.spef: build/stash_cache/results/6_final.gds
	signoff run signoff/stash_cache.toml --only parasitics --out $(ECO_EXTRACTION)

build/stash_cache/results/7_eco_hold.odb: $(ECO_EXTRACTION)/parasitics/FF.spef flow/stash_cache/eco_hold.tcl
	$(call eco_hold,stash_cache,7_eco_hold,$<)
	grep "^eco \|RSZ-0032\|FLW-0981" build/stash_cache/logs/7_eco_hold.log

# First functional change: synthesis of the patched copy with the project's settings, the edit of the
# routed slice (flow/cache_slice/eco1.tcl), its finish, GDS and views
orfs_var = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT_DIR=$(CURDIR) WORK_HOME=$(CURDIR)/build/$(1) print-$(2) | sed -n 's/^$(2): //p')

$(ECO1_LEVEL)/results/1_2_yosys.v: $(ECO1_SRC)/patched tools/synth.tcl
	mkdir -p $(ECO1_LEVEL)/results $(ECO1_LEVEL)/logs $(ECO1_LEVEL)/reports
	DESIGN_NAME=cache_slice \
	SYNTH_OUT=$(CURDIR)/$(ECO1_LEVEL)/synth \
	SYNTH_SOURCES="$(abspath $(addprefix $(ECO1_SRC)/,$(sources_cache_slice)))" \
	SYNTH_BLACKBOXES="" \
	SYNTH_LIBS="$(slow_libs)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_EFFORT=$(or $(SYNTH_EFFORT),medium) \
	SDC_FILE=$(CURDIR)/$(ECO1_SRC)/constraints/cache_slice_func.sdc \
	NUM_CORES=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(ECO1_LEVEL)/logs/1_2_synth.log 2>&1 || (tail -20 $(ECO1_LEVEL)/logs/1_2_synth.log; false)
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $(ECO1_LEVEL)/logs/1_2_synth.log
	cp $(ECO1_LEVEL)/synth/netlist.v $@
	cp $(ECO1_LEVEL)/synth/cell_counts.txt $(ECO1_LEVEL)/reports/synth_cell_counts.txt

$(ECO1_LEVEL)/results/5_route.odb: $(ECO1_LEVEL)/eco/patch.tcl flow/cache_slice/eco1.tcl tools/layout_hooks.tcl \
  | build/cache_slice/results/6_final.odb
	PROJECT_DIR=$(CURDIR) BASE_RESULTS=$(CURDIR)/build/cache_slice/results \
	  RESULTS_DIR=$(CURDIR)/$(ECO1_LEVEL)/results REPORTS_DIR=$(CURDIR)/$(ECO1_LEVEL)/reports \
	  PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(call parasitics,cache_slice) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
	  SLOW_LIBS="$(slow_libs) $(MACRO_LIBS)" FAST_LIBS="$(fast_libs) $(MACRO_LIBS)" \
	  DONT_USE_CELLS="$(DONT_USE) $(dont_use_cache_slice)" FILL_CELLS="$(call fill_cells,cache_slice)" \
	  HOLD_SLACK_MARGIN=$(call orfs_var,cache_slice,HOLD_SLACK_MARGIN) \
	  MIN_ROUTING_LAYER=$(call orfs_var,cache_slice,MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(call orfs_var,cache_slice,MAX_ROUTING_LAYER) \
	  ECO_PATCH=$(CURDIR)/$< \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/cache_slice/eco1.tcl \
	  > $(ECO1_LEVEL)/logs/5_eco1.log 2>&1 || (tail -30 $(ECO1_LEVEL)/logs/5_eco1.log; false)
	grep "^eco \|DRT-0199" $(ECO1_LEVEL)/logs/5_eco1.log | tail -6

orfs_eco1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/cache_slice/config.mk \
  PROJECT_DIR=$(CURDIR) \
  WORK_HOME=$(CURDIR)/$(ECO1_LEVEL) \
  RESULTS_DIR=$(CURDIR)/$(ECO1_LEVEL)/results \
  LOG_DIR=$(CURDIR)/$(ECO1_LEVEL)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO1_LEVEL)/reports \
  OBJECTS_DIR=$(CURDIR)/$(ECO1_LEVEL)/objects \
  OPENROAD_EXE=$(LAYPNR) \
  LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE) $(dont_use_cache_slice)"

$(ECO1_LEVEL)/results/6_final.gds: $(ECO1_LEVEL)/results/5_route.odb
	$(orfs_eco1) do-finish do-gds

# views of the edited slice, read with the patched copy's constraints
view_eco1 = PROJECT_DIR=$(CURDIR)/$(ECO1_SRC) LEVEL=cache_slice VIEW_CORNER=$(1) RESULTS_DIR=$(CURDIR)/$(ECO1_LEVEL)/results \
  PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LIBS="$(2) $(MACRO_LIBS)" \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/common/abstract.tcl \
  > $(ECO1_LEVEL)/logs/abstract_$(1).log 2>&1 || (tail -30 $(ECO1_LEVEL)/logs/abstract_$(1).log; false)

$(ECO1_LEVEL)/results/cache_slice_slow.lib: $(ECO1_LEVEL)/results/6_final.gds flow/common/abstract.tcl
	$(call view_eco1,slow,$(slow_libs))
	$(call view_eco1,typ,$(typical_libs))
	$(call view_eco1,fast,$(fast_libs))

# The recency loop's setup slack at the slow corner, on sign-off's extraction of each revision: the
# base with its bound and against the clock, the edited slice against the clock.
ECO1_SIGNOFF := build/signoff/cache_slice_eco1
loop_report = SLOW_LIBS="$(slow_libs) $(MACRO_LIBS)" RESULTS_DIR=$(1) LOOP_SDC=$(2) LOOP_SPEF=$(3) \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/cache_slice/loop_report.tcl > $(4) 2>&1 || (tail -20 $(4); false)

.PHONY: eco1-loop
eco1-loop: | $(ECO1_LEVEL)/results/6_final.gds
	mkdir -p $(ECO1_LEVEL)/reports
	$(call loop_report,build/cache_slice/results,constraints/cache_slice_func.sdc,build/signoff/cache_slice/parasitics/SS.spef,$(ECO1_LEVEL)/reports/loop_base.txt)
	$(call loop_report,$(ECO1_LEVEL)/results,$(ECO1_SRC)/constraints/cache_slice_func.sdc,$(ECO1_SIGNOFF)/parasitics/SS.spef,$(ECO1_LEVEL)/reports/loop_eco1.txt)
	grep -h "^loop" $(ECO1_LEVEL)/reports/loop_base.txt $(ECO1_LEVEL)/reports/loop_eco1.txt

# ECO 2: synthesis of the patched tree with the top's own settings, against the ECO's slice view
eco2_sources = $(addprefix $(ECO2_TREE)/,$(sources_stash_cache))

# The base's results and the slice's views are read where they stand and never named as
# prerequisites, so that make does not rebuild the base for an ECO.
eco2_need = for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

$(ECO2_RESULTS)/1_2_yosys.v: $(ECO2_TREE)/patched constraints/stash_cache_func.sdc tools/synth.tcl
	$(call eco2_need,$(ECO2_SLICE)/cache_slice_slow.lib)
	mkdir -p $(ECO2_RESULTS) $(ECO2)/stash_cache/logs $(ECO2)/stash_cache/reports
	DESIGN_NAME=stash_cache \
	SYNTH_OUT=$(CURDIR)/$(ECO2)/stash_cache/synth \
	SYNTH_SOURCES="$(abspath $(eco2_sources))" \
	SYNTH_BLACKBOXES="$(blackboxes_stash_cache)" \
	SYNTH_LIBS="$(slow_libs)" \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS) $(abspath $(ECO2_SLICE)/cache_slice_slow.lib)" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_EFFORT=$(or $(SYNTH_EFFORT),medium) \
	SDC_FILE=$(CURDIR)/constraints/stash_cache_func.sdc \
	NUM_CORES=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(ECO2)/stash_cache/logs/1_2_synth.log 2>&1 \
	  || (tail -20 $(ECO2)/stash_cache/logs/1_2_synth.log; false)
	grep -h "FLOW-040\|FLOW-046\|PROOF-001" $(ECO2)/stash_cache/logs/1_2_synth.log
	cp $(ECO2)/stash_cache/synth/netlist.v $@
	cp constraints/stash_cache_func.sdc $(ECO2_RESULTS)/1_2_yosys.sdc
	head -9 $(ECO2)/stash_cache/synth/cell_counts.txt

# a variable of the flow's configuration of a level, as the flow sets it
flow_variable = $(shell $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  PROJECT_DIR=$(CURDIR) WORK_HOME=$(CURDIR)/build/$(1) print-$(2) | sed -n 's/^$(2): //p')

# ECO 2 on the routed top: the cone edit, then the flow's finish and GDS on the edited database
eco2_layout = PROJECT_DIR=$(CURDIR) ECO_START=$(abspath $(ECO2_START)) ECO_RESULTS=$(abspath $(ECO2_RESULTS)) \
  ECO_REPORTS=$(abspath $(ECO2)/stash_cache/reports) ECO_CONES=$(abspath $(ECO2_RESULTS)/eco_cones.txt) \
  PLATFORM_DIR=$(PLATFORM_DIR) PARASITICS=$(call parasitics,stash_cache) LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
  SLOW_LIBS="$(slow_libs) $(MACRO_LIBS) $(abspath $(ECO2_SLICE)/cache_slice_slow.lib)" \
  DONT_USE_CELLS="$(DONT_USE) $(dont_use_stash_cache)" FILL_CELLS="$(call fill_cells,stash_cache)" \
  MIN_ROUTING_LAYER=$(call flow_variable,stash_cache,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call flow_variable,stash_cache,MAX_ROUTING_LAYER) \
  LONG_WIRE_SPAN=$(call flow_variable,stash_cache,LONG_WIRE_SPAN) \
  LONG_WIRE_STEP=$(call flow_variable,stash_cache,LONG_WIRE_STEP) \
  LONG_WIRE_BUFFER=$(call flow_variable,stash_cache,LONG_WIRE_BUFFER) \
  $(LAYPNR) -exit -no_splash -threads $(THREADS) flow/stash_cache/eco2.tcl

$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/eco_cones.txt flow/stash_cache/eco2.tcl tools/layout_hooks.tcl
	$(call eco2_need,$(ECO2_START)/6_final.odb $(ECO2_START)/6_final.sdc $(ECO2_SLICE)/cache_slice_slow.lib)
	$(eco2_layout) > $(ECO2)/stash_cache/logs/5_eco2.log 2>&1 || (tail -30 $(ECO2)/stash_cache/logs/5_eco2.log; false)
	grep "FLW-09[56]\|DPL-0038\|violations" $(ECO2)/stash_cache/logs/5_eco2.log | tail -20
	cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/5_route.sdc

orfs_eco2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/stash_cache/config.mk \
  PROJECT_DIR=$(CURDIR) \
  SLICE_DIR=$(abspath $(ECO2_SLICE)) \
  WORK_HOME=$(CURDIR)/$(ECO2)/stash_cache \
  RESULTS_DIR=$(CURDIR)/$(ECO2_RESULTS) \
  LOG_DIR=$(CURDIR)/$(ECO2)/stash_cache/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO2)/stash_cache/reports \
  OBJECTS_DIR=$(CURDIR)/$(ECO2)/stash_cache/objects \
  OPENROAD_EXE=$(LAYPNR) \
  LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
  NUM_CORES=$(THREADS) \
  DONT_USE_CELLS="$(DONT_USE) $(dont_use_stash_cache)"

# fill, final report with extraction, netlist and the merged GDS, as for the base
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	$(orfs_eco2) do-finish do-gds
