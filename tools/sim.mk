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
