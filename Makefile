.SECONDEXPANSION:
.DELETE_ON_ERROR:

LEVELS := cache_slice stash_cache

include tools/flow.mk

.PHONY: all synth floorplan place abstract clean
all: place

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
abstract: abstract-cache_slice

# per level and stage
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) abstract-$(level))
$(foreach level,$(LEVELS),synth-$(level)): synth-%: build/%/results/1_2_yosys.v
$(foreach level,$(LEVELS),floorplan-$(level)): floorplan-%: build/%/results/2_floorplan.odb
$(foreach level,$(LEVELS),place-$(level)): place-%: build/%/results/3_place.def
abstract-cache_slice: build/cache_slice/results/cache_slice_slow.lib

# the top is synthesized against the slice's timing view and floorplanned around its abstract
build/stash_cache/results/1_2_yosys.v: build/cache_slice/results/cache_slice_slow.lib

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))
