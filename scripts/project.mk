# Project checks that sit beside the flow: lint, the protocol models, the floorplan targets and the
# landing checks.

PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(PLATFORM_LEF)/,fakeram_256x128.lef fakeram7_64x28.lef fakeregfile_64x64.lef)
lefs_cache_slice := $(KIT_LEFS)
lefs_stash_cache := $(KIT_LEFS) build/cache_slice/results/cache_slice.lef

LINT_FILES := rtl/lint.vlt rtl/masan_pkg.sv $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv) \
  $(wildcard rtl/top/*.sv) $(wildcard models/*.sv)

.PHONY: ci lint model $(foreach level,$(LEVELS),check-floorplan-$(level))

# the landing checks, as CI runs them
ci:
	bash scripts/ci.sh

lint:
	verilator --lint-only -Wall --top-module stash_cache $(LINT_FILES)

# the two protocol models; outside CI
model:
	$(MAKE) -C protocol model

# floorplan and scan targets of a placed level
$(foreach level,$(LEVELS),check-floorplan-$(level)): check-floorplan-%: | build/%/results/3_place.def
	LEVEL=$* DEF=build/$*/results/3_place.def LEFS="$(lefs_$*)" CONFIG=flow/$*/config.mk \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl

# the floorplan check is seen to fail on a layout with one data macro turned away from its channel
.PHONY: check-floorplan-fails
check-floorplan-fails: | build/cache_slice/results/3_place.def
	mkdir -p build/check_floorplan_fails
	sed '0,/fakeram_256x128 + \(FIXED\|PLACED\) \(.*\) FN ;/s//fakeram_256x128 + \1 \2 S ;/' build/cache_slice/results/3_place.def > build/check_floorplan_fails/turned_macro.def
	! LEVEL=cache_slice DEF=build/check_floorplan_fails/turned_macro.def LEFS="$(lefs_cache_slice)" \
	  CONFIG=flow/cache_slice/config.mk $(LAYOUT_SHELL) scripts/check_floorplan.tcl \
	  > build/check_floorplan_fails/check.log 2>&1
	grep "macro_orientation *FAIL" build/check_floorplan_fails/check.log

# The chain walk is seen to fail at each level on a layout with one chain cut, in the slice at a
# flop's scan input and at the top between a slice's scan_out pin and its net.
SCAN_FAILS := $(foreach level,$(LEVELS),check-floorplan-scan-fails-$(level))
.PHONY: check-floorplan-scan-fails $(SCAN_FAILS)
check-floorplan-scan-fails: $(SCAN_FAILS)
$(SCAN_FAILS): check-floorplan-scan-fails-%: | build/%/results/3_place.def
	mkdir -p build/check_scan
	sed -f tests/cases/scan_chain_cut_$*.sed build/$*/results/3_place.def > build/check_scan/$*_cut.def
	! cmp -s build/$*/results/3_place.def build/check_scan/$*_cut.def
	! LEVEL=$* DEF=build/check_scan/$*_cut.def LEFS="$(lefs_$*)" CONFIG=flow/$*/config.mk \
	  $(LAYOUT_SHELL) scripts/check_floorplan.tcl > build/check_scan/$*_cut.log 2>&1
	grep "^scan chain " build/check_scan/$*_cut.log
	grep "scan_chains *FAIL .* 1 broken: [0-9]*$$" build/check_scan/$*_cut.log

# The top's DRC markers of the rules below must all lie on pins of the kit's memories inside the
# slices. Sign-off's top-level deck reads the memories in the slice's GDS, where they have no
# layout, while the slice's own run draws them as their pins (signoff/pending, drc row).
DRC_RUN ?= build/signoff/stash_cache
DRC_MEMORY_RULES := M4.W.3 M4.S.2
drc_macro_markers = python3 scripts/drc_macro_markers.py --violations $(1) \
  --top-def build/stash_cache/results/6_final.def --block-def build/cache_slice/results/6_final.def \
  --block-lef build/cache_slice/results/cache_slice.lef \
  $(foreach lef,fakeram_256x128 fakeram7_64x28 fakeregfile_64x64,--memory-lef $(PLATFORM_LEF)/$(lef).lef) \
  $(foreach rule,$(DRC_MEMORY_RULES),--rule $(rule))

.PHONY: drc-macro-markers drc-macro-markers-fails
drc-macro-markers:
	$(call drc_macro_markers,$(DRC_RUN)/drc/violations.txt)

# seen to fail on a marker moved off the memory pins
drc-macro-markers-fails:
	mkdir -p build/drc_macro_markers_fails
	sed -f tests/cases/drc_marker_off_pin.sed $(DRC_RUN)/drc/violations.txt > build/drc_macro_markers_fails/violations.txt
	! $(call drc_macro_markers,build/drc_macro_markers_fails/violations.txt) > build/drc_macro_markers_fails/check.log
	grep "M4.W.3 .* 1 elsewhere FAIL" build/drc_macro_markers_fails/check.log

# The top's own cells against the top's share of the drop, from sign-off's voltage files. Sign-off
# draws each slice's current at a line down the slice's middle (signoff/pending, ir row).
IR_RUN ?= build/signoff/stash_cache
ir_cells = python3 scripts/ir_cells.py --run $(1) --top-def build/stash_cache/results/6_final.def \
  --limits signoff/stash_cache.limits.toml --net VDD:power --net VSS:ground

.PHONY: ir-cells ir-cells-fails
ir-cells:
	$(call ir_cells,$(IR_RUN))

# seen to fail on a copy in which one top cell's VDD pin reads 0.680 V
ir-cells-fails:
	mkdir -p build/ir_cells_fails/ir
	sed -f tests/cases/ir_cell_drop.sed $(IR_RUN)/ir/VDD.voltage.csv > build/ir_cells_fails/ir/VDD.voltage.csv
	cp $(IR_RUN)/ir/VDD.log $(IR_RUN)/ir/VSS.voltage.csv build/ir_cells_fails/ir/
	! $(call ir_cells,build/ir_cells_fails) > build/ir_cells_fails/check.log
	grep "VDD top cells .* FAIL" build/ir_cells_fails/check.log

# The top's drop with each slice's current spread as the slice's cells and memories draw it, on the
# top's grid down to the slices' M6 pins, with the slice's own drop beside it. Sign-off hangs each
# slice's whole current on the middle of its M6 straps (signoff/pending, ir rows); IR_CURRENT=centre
# places it so, to compare the two.
SLICE_RUN ?= build/signoff/cache_slice
IR_CURRENT ?= spread
IR_SLICES_OUT ?= build/ir_slices
ir_slices = python3 scripts/ir_slices.py --config signoff/stash_cache.toml \
  --top-def build/stash_cache/results/6_final.def --top-power $(IR_RUN)/power/instances.tsv \
  --block-def build/cache_slice/results/6_final.def --block-lef build/cache_slice/results/cache_slice.lef \
  --block-config signoff/cache_slice.toml --block-power $(SLICE_RUN)/power/instances.tsv --block-ir $(SLICE_RUN)/ir \
  --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef --rc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
  $(addprefix --cell-lef ,$(KIT_LEFS)) --net VDD:power --net VSS:ground --current $(IR_CURRENT)

.PHONY: ir-slices ir-slices-fails
ir-slices:
	mkdir -p $(IR_SLICES_OUT)
	$(ir_slices) --report $(IR_SLICES_OUT)/$(IR_CURRENT).txt

# seen to fail on a copy of the top's grid without the M7 to M6 vias from x = 1,400 to 1,600 um,
# which lies over u_slice4
ir-slices-fails:
	mkdir -p build/ir_slices_fails
	sed -n -e '/^UNITS/p' -e '/^VIAS/,/^END VIAS/p' -e '/^PINS/,/^END PINS/p' -e '/^SPECIALNETS/,/^END SPECIALNETS/p' \
	  build/stash_cache/results/6_final.def | sed -f tests/cases/ir_slice_vias_removed.sed > build/ir_slices_fails/grid.def
	! $(ir_slices) --grid-def build/ir_slices_fails/grid.def --report build/ir_slices_fails/report.txt \
	  > build/ir_slices_fails/check.log
	grep "VDD slice pins .* worst u_slice4 .* FAIL" build/ir_slices_fails/check.log
	rm build/ir_slices_fails/grid.def

# The units whose nets run through the overflowing gcells at the hubs' inner edges, the nets at cuts
# of the north band, and each register's clock arrival at the slow corner (Runs 30 and 33)
CONGESTION_OUT := build/congestion
# worst slack of each port group in the top's sign-off timing tables, at each corner
PORT_SIGNOFF ?= build/signoff/stash_cache
.PHONY: port-budgets
port-budgets:
	python3 scripts/port_budgets.py $(PORT_SIGNOFF) --corner SS --corner TT --corner FF

.PHONY: congestion-nets clock-arrivals
congestion-nets: | build/stash_cache/results/5_1_grt.odb
	mkdir -p $(CONGESTION_OUT)
	for window in "west 680 228 770 360" "east 1250 228 1400 360"; do \
	  set -- $$window; \
	  DB=$(CURDIR)/build/stash_cache/results/5_1_grt.odb WINDOW="$$2 $$3 $$4 $$5" OUT=$(CURDIR)/$(CONGESTION_OUT)/$$1.txt \
	    REPORT=$(CURDIR)/build/stash_cache/reports/congestion_post_repair_timing.rpt \
	    $(LAYOUT_SCRIPT) scripts/congestion_nets.tcl > $(CONGESTION_OUT)/$$1.log 2>&1 \
	    || { tail -5 $(CONGESTION_OUT)/$$1.log; exit 1; }; \
	  head -8 $(CONGESTION_OUT)/$$1.txt; \
	done
	DB=$(CURDIR)/build/stash_cache/results/5_1_grt.odb BAND="228.2 358.0" \
	  CUTS="560 650 700 730 760 900 1018 1150 1280 1310 1386 1480" \
	  $(LAYOUT_SCRIPT) scripts/cut_count.tcl > $(CONGESTION_OUT)/cuts.log 2>&1 \
	  || { tail -5 $(CONGESTION_OUT)/cuts.log; exit 1; }
	grep "^cut_count" $(CONGESTION_OUT)/cuts.log

clock-arrivals: | build/stash_cache/results/6_final.gds
	mkdir -p $(CONGESTION_OUT)
	VIEW_LIBS="$(slow_libs) $(MACRO_LIBS) $(abspath build/cache_slice/results/cache_slice_slow.lib)" \
	  DB=$(CURDIR)/build/stash_cache/results/6_final.odb SPEF=$(CURDIR)/build/stash_cache/results/6_final.spef \
	  SDC=$(CURDIR)/constraints/stash_cache_func.sdc OUT=$(CURDIR)/$(CONGESTION_OUT)/arrivals_slow.tsv \
	  $(LAYOUT_SCRIPT) scripts/clock_arrivals.tcl > $(CONGESTION_OUT)/arrivals.log 2>&1 \
	  || { tail -5 $(CONGESTION_OUT)/arrivals.log; exit 1; }
	tail -1 $(CONGESTION_OUT)/arrivals.log
