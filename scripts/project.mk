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
