POPPY ?= poppy
SIM_THREADS ?= 4
SIM_DIR ?= build/sim

# the stage whose databases the scan shift reads: 3_place now, the routed stage later
SCAN_STAGE ?= 3_place

CELL_MODEL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SIM_MODELS := $(wildcard models/*.sv)
SIM_RTL = $(PACKAGE) $(COMMON_RTL) $(SLICE_RTL) $(TOP_RTL)

# netlist of a level's saved stage, written afresh on every run
write_netlist = DATABASE=$(CURDIR)/build/$(1)/results/$(SCAN_STAGE).odb NETLIST=$(2) \
  $(LAYPNR) -exit -no_splash -threads $(SIM_THREADS) flow/common/write_netlist.tcl > $(2).log 2>&1 \
  || (tail -20 $(2).log; false)

# scan shift: top netlist, slice netlist, work folder
scan_simulator = $(POPPY) sim -nospecify --top scan_shift_tb --threads $(SIM_THREADS)
scan_shift = python3 scripts/scan_shift.py --top-netlist $(1) --slice-netlist $(2) \
  --cells $(CELL_MODEL_DIR) --models $(SIM_MODELS) --package $(PACKAGE) \
  --testbench tb/scan_shift_tb.sv --work $(3) -- $(scan_simulator)

SCAN_DIR = $(SIM_DIR)/scan_shift_$(SCAN_STAGE)

define run_scan_shift
mkdir -p $(SCAN_DIR)
$(call write_netlist,cache_slice,$(SCAN_DIR)/cache_slice.v)
$(call write_netlist,stash_cache,$(SCAN_DIR)/stash_cache.v)
$(call scan_shift,$(SCAN_DIR)/stash_cache.v,$(SCAN_DIR)/cache_slice.v,$(SCAN_DIR)) > $(SCAN_DIR)/result.txt; \
  status=$$?; cat $(SCAN_DIR)/result.txt; exit $$status
endef

# The check is seen to fail on two copies of the top netlist: one with the scan input of a flop
# cut, which the trace finds, and one with a flop's scan enable tied low, which only the shift
# itself finds. Each must fail on exactly one chain.
define run_scan_shift_fails
mkdir -p $(SCAN_DIR)/cut $(SCAN_DIR)/hold
$(call write_netlist,cache_slice,$(SCAN_DIR)/cache_slice.v)
$(call write_netlist,stash_cache,$(SCAN_DIR)/stash_cache.v)
for case in cut:scan_cut_chain hold:scan_hold_flop; do \
  folder=$(SCAN_DIR)/$${case%%:*}; \
  sed -f tests/cases/$${case#*:}.sed $(SCAN_DIR)/stash_cache.v > $$folder/stash_cache.v; \
  ! cmp -s $(SCAN_DIR)/stash_cache.v $$folder/stash_cache.v || { echo "$$case: the netlist is unchanged"; exit 1; }; \
  ! $(call scan_shift,$$folder/stash_cache.v,$(SCAN_DIR)/cache_slice.v,$$folder) > $$folder/result.txt \
    || { echo "$$case: the check passed"; exit 1; }; \
  grep "FAIL" $$folder/result.txt; \
  test "$$(grep -c '^chain .* FAIL' $$folder/result.txt)" -eq 1 || { echo "$$case: not one failing chain"; exit 1; }; \
done
endef

# Reset check: a four-state run of the RTL, then runs from random start states, whose history of
# every control output must match the four-state run's. The four-state RTL alone can pass an
# output that is not set by reset, because an unknown clock gate enable makes an edge that runs
# the flop's process, and an unknown condition there takes the else branch.
reset_simulator = $(POPPY) sim --top reset_x_tb --threads $(SIM_THREADS)
random_start = --two-state=random:$(1) --two-state-module stash_cache
RESET_SEEDS ?= 1 2 3 4
RESET_DIR = $(SIM_DIR)/reset_x

define run_reset_x
mkdir -p $(RESET_DIR)
$(reset_simulator) $(SIM_RTL) $(SIM_MODELS) tb/reset_x_tb.sv > $(RESET_DIR)/rtl.log 2>&1; \
  status=$$?; grep "^reset_x:" $(RESET_DIR)/rtl.log | grep -v "history"; \
  grep -q "^reset_x: PASS" $(RESET_DIR)/rtl.log && exit $$status; echo "reset_x: no PASS line"; exit 1
grep "^reset_x: history" $(RESET_DIR)/rtl.log > $(RESET_DIR)/rtl.history
failed=0; \
for seed in $(RESET_SEEDS); do \
  $(reset_simulator) $(call random_start,$$seed) $(SIM_RTL) $(SIM_MODELS) tb/reset_x_tb.sv \
    > $(RESET_DIR)/random_$$seed.log 2>&1 || { echo "reset_x: start state $$seed did not run"; exit 1; }; \
  grep "^reset_x: history" $(RESET_DIR)/random_$$seed.log > $(RESET_DIR)/random_$$seed.history; \
  if cmp -s $(RESET_DIR)/rtl.history $(RESET_DIR)/random_$$seed.history; then \
    echo "reset_x: start state $$seed gives the same outputs"; \
  else \
    failed=1; \
    echo "reset_x: start state $$seed changes" $$(diff $(RESET_DIR)/rtl.history $(RESET_DIR)/random_$$seed.history \
      | sed -n 's/^> reset_x: history \([^ ]*\) .*/\1/p'); \
  fi; \
done; \
if [ $$failed -eq 0 ]; then echo "reset_x: PASS, the same outputs from every start state"; \
else echo "reset_x: FAIL, control outputs depend on the start state"; exit 1; fi
endef

define run_reset_x_fails
mkdir -p $(RESET_DIR)/drop_reset
sed -f tests/cases/reset_x_drop_reset.sed rtl/top/core_ingress.sv > $(RESET_DIR)/drop_reset/core_ingress.sv
! cmp -s rtl/top/core_ingress.sv $(RESET_DIR)/drop_reset/core_ingress.sv
! $(reset_simulator) $(filter-out rtl/top/core_ingress.sv,$(SIM_RTL)) $(RESET_DIR)/drop_reset/core_ingress.sv \
  $(SIM_MODELS) tb/reset_x_tb.sv > $(RESET_DIR)/drop_reset/rtl.log 2>&1
grep "^reset_x: FAIL" $(RESET_DIR)/drop_reset/rtl.log
endef

define run_reset_x_netlist
mkdir -p $(RESET_DIR)
python3 scripts/scan_shift.py --cells $(CELL_MODEL_DIR) --models $(SIM_MODELS) --write-cells $(RESET_DIR)/cells.v
$(reset_simulator) -nospecify $(PACKAGE) $(SIM_MODELS) -v $(RESET_DIR)/cells.v build/cache_slice/results/1_2_yosys.v \
  build/stash_cache/results/1_2_yosys.v tb/reset_x_tb.sv > $(RESET_DIR)/netlist.log 2>&1; \
  status=$$?; grep "^reset_x:" $(RESET_DIR)/netlist.log | grep -v "history"; \
  grep -q "^reset_x: PASS" $(RESET_DIR)/netlist.log && exit $$status; echo "reset_x: no PASS line"; exit 1
endef

# Every run of a design file's testbench in the four-state simulator, each passing only on its
# BENCH PASS line. The base's runs, and the ECO's on the patched tree.
design_field = $$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(2))' $(1))
bench_sources = $(call design_field,$(1)," ".join(d["files"] + "$(SIM_MODELS)".split() + d["bench"]["files"]))

define run_bench_four_state
mkdir -p $(2)
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) > $(2)/runs.txt
failed=0; \
while read -r run; do \
  name=$$(echo "$$run" | sed 's/^+//; s/ +/,/g'); \
  $(POPPY) sim --top $(call design_field,$(1),d["bench"]["top"]) --threads $(SIM_THREADS) $(call bench_sources,$(1)) \
    $$run +period_ns=$(call design_field,$(1),d["clocks"][0]["period_ns"]) > $(2)/$$name.log 2>&1; \
  if grep -q "^BENCH PASS$$" $(2)/$$name.log && ! grep -q "BENCH FAIL" $(2)/$$name.log; then \
    echo "bench $$name: PASS"; else echo "bench $$name: FAIL"; failed=1; fi; \
done < $(2)/runs.txt; \
exit $$failed
endef

.PHONY: bench-four-state eco2-bench eco2-bench-fails eco2-scan-shift
bench-four-state:
	$(call run_bench_four_state,designs/stash_cache.json,$(SIM_DIR)/bench_four_state)

eco2-bench: $(ECO2_TREE)/patched
	$(call run_bench_four_state,$(ECO2_DESIGN),$(SIM_DIR)/eco2_bench_four_state)

# Seen to fail on a copy of the patched tree whose follower registers ignore the policy register.
# The policy cases stand in the replacement run.
ECO2_BENCH_FAILS = $(SIM_DIR)/eco2_bench_fails
eco2-bench-fails: $(ECO2_TREE)/patched
	rm -rf $(ECO2_BENCH_FAILS)
	mkdir -p $(ECO2_BENCH_FAILS)
	cp -r $(ECO2_TREE)/rtl $(ECO2_TREE)/tb $(ECO2_TREE)/models $(ECO2_BENCH_FAILS)/
	sed -f tests/cases/eco2_policy_ignored.sed $(ECO2_TREE)/rtl/top/duel_selector.sv > $(ECO2_BENCH_FAILS)/rtl/top/duel_selector.sv
	! cmp -s $(ECO2_TREE)/rtl/top/duel_selector.sv $(ECO2_BENCH_FAILS)/rtl/top/duel_selector.sv
	sed 's#$(ECO2_TREE)/#$(ECO2_BENCH_FAILS)/#' $(ECO2_DESIGN) > $(ECO2_BENCH_FAILS)/design.json
	$(POPPY) sim --top stash_cache_tb --threads $(SIM_THREADS) $(call bench_sources,$(ECO2_BENCH_FAILS)/design.json) \
	  $$(python3 -c 'import json, sys; print([run for run in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "test=replacement" in run][0])' $(ECO2_BENCH_FAILS)/design.json) \
	  +period_ns=$(call design_field,$(ECO2_BENCH_FAILS)/design.json,d["clocks"][0]["period_ns"]) > $(ECO2_BENCH_FAILS)/replacement.log 2>&1 || true
	grep "BENCH FAIL" $(ECO2_BENCH_FAILS)/replacement.log | head -3
	! grep -q "^BENCH PASS$$" $(ECO2_BENCH_FAILS)/replacement.log

# scan shift through every chain of the ECO's top and the slice that it places
ECO2_SCAN_DIR = $(SIM_DIR)/eco2_scan_shift
eco2_write_netlist = DATABASE=$(abspath $(1)) NETLIST=$(2) \
  $(LAYPNR) -exit -no_splash -threads $(SIM_THREADS) flow/common/write_netlist.tcl > $(2).log 2>&1 \
  || (tail -20 $(2).log; false)

eco2-scan-shift: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_SCAN_DIR)
	$(call eco2_write_netlist,$(ECO2_SLICE)/6_final.odb,$(ECO2_SCAN_DIR)/cache_slice.v)
	$(call eco2_write_netlist,$(ECO2_RESULTS)/6_final.odb,$(ECO2_SCAN_DIR)/stash_cache.v)
	$(call scan_shift,$(ECO2_SCAN_DIR)/stash_cache.v,$(ECO2_SCAN_DIR)/cache_slice.v,$(ECO2_SCAN_DIR)) \
	  > $(ECO2_SCAN_DIR)/result.txt; status=$$?; cat $(ECO2_SCAN_DIR)/result.txt; exit $$status
