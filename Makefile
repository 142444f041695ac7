.SECONDEXPANSION:
.DELETE_ON_ERROR:

LEVELS := cache_slice stash_cache

# first functional change, an edit of the routed slice
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_LEVEL := $(ECO1)/cache_slice
ECO1_PATCHES := $(addprefix eco/eco1/,rtl.patch tb.patch constraints.patch)

# ECO 2, the policy register (eco/eco2): the ECO revision's RTL and testbench, with the slice's
# change too, in a copy of the tree, then an edit of the routed top, which places the edited slice.
ECO2 := build/eco2
ECO2_TREE := $(ECO2)/tree
ECO2_DESIGN := $(ECO2_TREE)/designs/stash_cache.json
ECO2_RESULTS := $(ECO2)/stash_cache/results
ECO2_SLICE ?= $(ECO1_LEVEL)/results
ECO2_START := build/stash_cache/results
ECO2_PATCHES := $(filter-out %/constraints.patch,$(ECO1_PATCHES)) eco/eco2/rtl.patch eco/eco2/tb.patch

include tools/flow.mk
include tools/sim.mk

.PHONY: all synth floorplan place cts route final abstract clean
all: final

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
cts: $(foreach level,$(LEVELS),cts-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
final: $(foreach level,$(LEVELS),final-$(level))
abstract: abstract-cache_slice

# per level and stage
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) cts-$(level) grt-$(level) route-$(level) final-$(level) abstract-$(level))
$(foreach level,$(LEVELS),synth-$(level)): synth-%: build/%/results/1_2_yosys.v
$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: build/%/results/2_floorplan.odb
$(foreach level,$(LEVELS),place-$(level)): place-%: build/%/results/3_place.def
$(foreach level,$(LEVELS),cts-$(level)): cts-%: build/%/results/4_cts.odb
$(foreach level,$(LEVELS),grt-$(level)): grt-%: build/%/results/5_1_grt.odb
$(foreach level,$(LEVELS),route-$(level)): route-%: build/%/results/5_route.odb
$(foreach level,$(LEVELS),final-$(level)): final-%: build/%/results/6_final.gds
abstract-cache_slice: build/cache_slice/results/cache_slice_slow.lib

# the top is synthesized against the slice's timing view and floorplanned around its abstract
build/stash_cache/results/1_2_yosys.v: build/cache_slice/results/cache_slice_slow.lib

# pictures of a placed and a finished level, drawn by KLayout
.PHONY: picture $(foreach level,$(LEVELS),picture-$(level) picture-final-$(level))
picture: $(foreach level,$(LEVELS),picture-$(level))
$(foreach level,$(LEVELS),picture-$(level)): picture-%: build/%/reports/$$*_place.png
$(foreach level,$(LEVELS),picture-final-$(level)): picture-final-%: build/%/reports/$$*_final.png

KIT_LEF_DIR := $(PLATFORM_DIR)/lef
picture_lefs_cache_slice := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(addprefix $(KIT_LEF_DIR)/,fakeram_256x128.lef fakeram7_64x28.lef fakeregfile_64x64.lef)
picture_lefs_stash_cache := $(picture_lefs_cache_slice) build/cache_slice/results/cache_slice.lef

build/%_place.png: build/$$(notdir $$*)/results/3_place.def scripts/layout_picture.py
	python3 scripts/layout_picture.py $@ 900 $(PLATFORM_DIR)/KLayout/asap7.lyp $< $(picture_lefs_$(notdir $*))

build/%_final.png: | build/$$(notdir $$*)/results/6_final.def
	python3 scripts/layout_picture.py $@ 900 $(PLATFORM_DIR)/KLayout/asap7.lyp build/$(notdir $*)/results/6_final.def \
	  $(picture_lefs_$(notdir $*))

# scan shift through every chain of a saved stage, and the four-state reset check
.PHONY: scan-shift scan-shift-fails reset-x reset-x-fails reset-x-netlist
scan-shift: | build/cache_slice/results/$(SCAN_STAGE).odb build/stash_cache/results/$(SCAN_STAGE).odb
	$(run_scan_shift)

scan-shift-fails: | build/cache_slice/results/$(SCAN_STAGE).odb build/stash_cache/results/$(SCAN_STAGE).odb
	$(run_scan_shift_fails)

reset-x:
	$(run_reset_x)

reset-x-fails:
	$(run_reset_x_fails)

reset-x-netlist: | build/cache_slice/results/1_2_yosys.v build/stash_cache/results/1_2_yosys.v
	$(run_reset_x_netlist)

# Hand-off views of both revisions: each level's GDS, netlist, SPEF of each corner and SDC of each
# mode, the slice's LEF and Liberty of each corner, and the functional changes' scripts and patches.
# The parasitics handed over are those that sign-off extracted for each corner that it times, from
# the runs under HANDOFF_SIGNOFF, so that a chip reads the block as it was signed off. The flow's
# own extraction reads hold at the ports about 20 ps better (Masan-SC integration notes, Views).
HANDOFF := build/handoff
HANDOFF_SIGNOFF ?= build/signoff
# The tops' extraction comes from their whole sign-off runs, or with HANDOFF_TOP_RUN=_func from the
# function-mode runs of make signoff-modes, whose parasitics check is the same.
HANDOFF_TOP_RUN ?=
SPEF_CORNERS := SS TT FF
.PHONY: handoff signoff

# revision, level, results, constraints folder, sign-off run
define handoff_level
mkdir -p $(HANDOFF)/$(1)/$(2)
cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
for corner in $(SPEF_CORNERS); do \
  test $(HANDOFF_SIGNOFF)/$(5)/parasitics/$$corner.spef -nt $(3)/6_final.odb \
    || { echo "no $$corner extraction of sign-off newer than $(3)/6_final.odb in $(HANDOFF_SIGNOFF)/$(5)"; exit 1; }; \
  cp $(HANDOFF_SIGNOFF)/$(5)/parasitics/$$corner.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$corner.spef || exit 1; \
done
cp $(4)/$(2)_func.sdc $(4)/$(2)_shift.sdc $(HANDOFF)/$(1)/$(2)/
endef

handoff: final abstract eco1 eco2
	rm -rf $(HANDOFF)
	$(call handoff_level,base,cache_slice,build/cache_slice/results,constraints,cache_slice)
	cp build/cache_slice/results/cache_slice.lef build/cache_slice/results/cache_slice_*.lib $(HANDOFF)/base/cache_slice/
	$(call handoff_level,base,stash_cache,build/stash_cache/results,constraints,stash_cache$(HANDOFF_TOP_RUN))
	$(call handoff_level,eco,cache_slice,$(ECO1_LEVEL)/results,$(ECO1_SRC)/constraints,cache_slice_eco1)
	cp $(ECO1_LEVEL)/results/cache_slice.lef $(ECO1_LEVEL)/results/cache_slice_*.lib $(HANDOFF)/eco/cache_slice/
	$(call handoff_level,eco,stash_cache,$(ECO2_RESULTS),constraints,stash_cache_eco2$(HANDOFF_TOP_RUN))
	mkdir -p $(HANDOFF)/eco/scripts
	cp -r eco/eco1 eco/eco2 flow/cache_slice/eco1.tcl flow/stash_cache/eco2.tcl \
	  scripts/eco_cones.py scripts/eco2_cones.py scripts/eco_count.py scripts/eco2_count.py $(HANDOFF)/eco/scripts/
	find $(HANDOFF) -type f | sort | xargs ls -l

# every level rebuilt to GDS, the sign-off command on each, the project's own checks, then the
# hand-off views with sign-off's parasitics
signoff: final abstract eco1 eco2
	signoff run signoff/cache_slice.toml --out build/signoff/cache_slice
	signoff run signoff/stash_cache.toml --out build/signoff/stash_cache
	signoff run signoff/cache_slice_eco1.toml --out build/signoff/cache_slice_eco1
	$(MAKE) eco1-count equiv-eco1 eco1-loop
	$(MAKE) scan-shift SCAN_STAGE=6_final
	$(MAKE) reset-x
	$(MAKE) equiv-cache_slice equiv-stash_cache
	$(MAKE) clock-report-cache_slice clock-report-stash_cache
	$(MAKE) flat-timing
	$(MAKE) drc-macro-markers ir-cells ir-slices

	$(MAKE) signoff-eco2
	$(MAKE) handoff

# ECO 2's revision: the edit and its count, equivalence, scan shift and four-state testbench, then
# the sign-off command on the edited top
.PHONY: signoff-eco2
signoff-eco2: eco2
	$(MAKE) eco2-count eco2-equiv eco2-scan-shift eco2-bench
	signoff run signoff/stash_cache_eco2.toml --out build/signoff/stash_cache_eco2

# Within one sign-off run the top's timing sessions and constraint audits go one at a time, so a
# whole run of the top's clock check takes about eight hours. These runs read each mode of each
# revision on a copy of its configuration that keeps that mode alone, so that the four can go side
# by side (make -j4 signoff-modes).
MODE_CHECKS := parasitics,slack,clocks,electrical,corners
MODE_RUNS := $(foreach config,stash_cache stash_cache_eco2,$(foreach mode,func shift,signoff-mode-$(config)-$(mode)))
.PHONY: signoff-modes $(MODE_RUNS)
signoff-modes: $(MODE_RUNS)

# configuration, mode
define mode_run
signoff-mode-$(1)-$(2):
	mkdir -p build/modes
	python3 scripts/signoff_mode.py signoff/$(1).toml $(2) build/modes/$(1)_$(2).toml
	signoff run build/modes/$(1)_$(2).toml --only $(MODE_CHECKS) -v --out build/signoff/$(1)_$(2)
endef
$(foreach config,stash_cache stash_cache_eco2,$(foreach mode,func shift,$(eval $(call mode_run,$(config),$(mode)))))

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
include scripts/project.mk
include tools/eq.mk

# equivalence of each level's last netlist with its RTL, and the check seen to fail on a bad copy
.PHONY: $(foreach level,$(LEVELS),equiv-$(level) equiv-fails-$(level)) flat-timing
$(foreach level,$(LEVELS),equiv-$(level)): equiv-%: | build/%/results/6_final.gds
	$(call run_equivalence,$*)

$(foreach level,$(LEVELS),equiv-fails-$(level)): equiv-fails-%: | build/%/results/6_final.gds
	$(call run_equivalence_fails,$*)

# timing of the finished top with the slices' netlists and parasitics, each mode at each corner
flat-timing: | build/stash_cache/results/6_final.gds build/cache_slice/results/cache_slice_slow.lib
	$(run_flat_timing)

# the patched copy of the tree; make applies the patches of eco/eco1 to it, and its design file names
# the patched sources
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(shell git ls-files rtl tb models constraints designs)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb models constraints designs $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models|constraints)/#"$(ECO1_SRC)/\1/#' $(ECO1_SRC)/designs/cache_slice.json
	touch $@

# The patch: the new cones of the changed registers against the routed base. Base nets are matched
# by their values over random patterns, and on the slice of Run 22 the default 8,192 patterns let a
# wrong net stand for bit 8 of bank 1's rank word, which the equivalence checks then refused.
ECO1_PATTERNS := 65536
$(ECO1_LEVEL)/eco/patch.tcl: $(ECO1_LEVEL)/results/1_2_yosys.v scripts/eco_cones.py | build/cache_slice/results/6_final.v
	mkdir -p $(ECO1_LEVEL)/eco $(ECO1_LEVEL)/reports
	python3 scripts/eco_cones.py --base build/cache_slice/results/6_final.v --new $< \
	  --lib $(slow_libs) --macro-lib $(MACRO_LIBS) --constant scan_en=0 --skip-endpoint '^port/scan_out' \
	  --prefix eco1 --swap-threshold _SL=_L --width $(ECO1_PATTERNS) --patch $@ --report $(ECO1_LEVEL)/reports/eco_cones.txt

# instances added, removed, resized and moved against the base, at most 300 added or moved
ECO_LIMIT := 300
eco_count = python3 scripts/eco_count.py --base build/cache_slice/results/6_final.def --eco $(1) --limit $(ECO_LIMIT)

.PHONY: eco1 eco1-count eco1-count-fails
eco1: $(ECO1_LEVEL)/results/cache_slice_slow.lib

eco1-count: | $(ECO1_LEVEL)/results/6_final.def
	$(call eco_count,$(ECO1_LEVEL)/results/6_final.def)

# seen to fail on two copies of the edited layout: one in which bank 0's stash queue has moved, and
# one with a strap of the supply grid moved
eco1-count-fails: | $(ECO1_LEVEL)/results/6_final.def
	mkdir -p $(ECO1)/count_fails
	sed -E -f tests/cases/eco_moved_cells.sed $(ECO1_LEVEL)/results/6_final.def > $(ECO1)/count_fails/moved.def
	! $(call eco_count,$(ECO1)/count_fails/moved.def) > $(ECO1)/count_fails/moved.log
	grep "^added or moved .* FAIL" $(ECO1)/count_fails/moved.log
	sed -E -f tests/cases/eco_grid_moved_strap.sed $(ECO1_LEVEL)/results/6_final.def > $(ECO1)/count_fails/grid.def
	! cmp -s $(ECO1_LEVEL)/results/6_final.def $(ECO1)/count_fails/grid.def
	! $(call eco_count,$(ECO1)/count_fails/grid.def) > $(ECO1)/count_fails/grid.log
	grep "^supply grid .* FAIL" $(ECO1)/count_fails/grid.log

# equivalence of the edited slice's netlist with the patched RTL
.PHONY: equiv-eco1
equiv-eco1: | $(ECO1_LEVEL)/results/6_final.gds
	$(run_equivalence_eco1)

# the patched copy of the tree, and its design file naming the patched sources
$(ECO2_TREE)/patched: $(ECO2_PATCHES) $(sources_stash_cache) $(wildcard tb/*.sv) designs/stash_cache.json
	rm -rf $(ECO2_TREE)
	mkdir -p $(ECO2_TREE)
	cp -r rtl tb models constraints designs $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_TREE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's#"(rtl|tb|models|constraints)/#"$(ECO2_TREE)/\1/#' $(ECO2_DESIGN)
	touch $@

# ends and cones that the ECO's netlist changes
$(ECO2_RESULTS)/eco_cones.txt: $(ECO2_RESULTS)/1_2_yosys.v scripts/eco2_cones.py
	python3 scripts/eco2_cones.py --base $(ECO2_START)/1_2_yosys.v --eco $< \
	  $(addprefix --lib ,$(slow_libs) $(ECO2_SLICE)/cache_slice_slow.lib) --out $@ \
	  > $(ECO2)/stash_cache/reports/eco_cones.txt || (cat $(ECO2)/stash_cache/reports/eco_cones.txt; false)
	tail -1 $(ECO2)/stash_cache/reports/eco_cones.txt

.PHONY: eco2
eco2: $(ECO2_RESULTS)/6_final.gds $(ECO2_RESULTS)/frozen_except.toml

# instances that the ECO adds, moves or resizes against its start, at most ECO_LIMIT at each level
eco2_count = python3 scripts/eco2_count.py --start $(1) --final $(2) --limit $(ECO_LIMIT)
ECO2_COUNT := $(ECO2)/stash_cache/reports/eco_count.txt

$(ECO2_COUNT): $(ECO2_RESULTS)/6_final.gds scripts/eco2_count.py
	$(call eco2_count,$(ECO2_START)/6_final.def,$(ECO2_RESULTS)/6_final.def) \
	  --list $(ECO2)/stash_cache/reports/eco_count_list.txt > $@; status=$$?; cat $@; exit $$status

# the cells that the sign-off's frozen check excepts: the new registers and the gates swept
$(ECO2_RESULTS)/frozen_except.toml: $(ECO2_COUNT) $(ECO2_RESULTS)/eco_cones.txt
	{ echo "[frozen]"; echo "except = ["; \
	  { awk '$$1 == "register" {print $$2}' $(ECO2_RESULTS)/eco_cones.txt; \
	    awk '$$1 == "removed" && $$3 !~ /^(FILLER|DECAP)/ {print $$2}' $(ECO2)/stash_cache/reports/eco_count_list.txt; } \
	    | sed 's/.*/  "&",/'; \
	  echo "]"; } > $@

.PHONY: eco2-count eco2-count-fails
eco2-count: $(ECO2_COUNT)

# seen to fail on a copy of the ECO's DEF with 301 cells moved one site
eco2-count-fails: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2)/count_fails
	awk -f tests/cases/eco_count_moved.awk $(ECO2_RESULTS)/6_final.def > $(ECO2)/count_fails/6_final.def
	! $(call eco2_count,$(ECO2_START)/6_final.def,$(ECO2)/count_fails/6_final.def) > $(ECO2)/count_fails/count.txt
	cat $(ECO2)/count_fails/count.txt
	grep "moved *301 \|limit $(ECO_LIMIT) FAIL" $(ECO2)/count_fails/count.txt
	rm $(ECO2)/count_fails/6_final.def

# the four-state reset check on the patched RTL
.PHONY: eco2-reset-x
eco2-reset-x: $(ECO2_TREE)/patched
	$(MAKE) reset-x SIM_RTL="$(addprefix $(ECO2_TREE)/,$(PACKAGE) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL))" \
	  RESET_DIR=$(SIM_DIR)/eco2_reset_x
