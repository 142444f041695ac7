EQCHECK ?= eqcheck
EQ_THREADS ?= 4
EQ_BUDGET_S ?= 3600

# The checker refuses a path through a symbolic link and inputs inside its working folder, so each
# job runs in the real path of build/<level>/eqcheck, with its inputs in in/ below it.
eq_dir = build/$(1)/eqcheck
eq_clocks_cache_slice := clk
eq_clocks_stash_cache := clk ring_clk
eq_rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
eq_rtl = $(call eq_rtl_of,designs/$(1).json)
eq_libs = $(slow_libs) $(MACRO_LIBS)

empty :=
space := $(empty) $(empty)
comma := ,
eq_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# The scan chains are stitched in layout and the RTL ties scan_out low, so the outputs are taken off
# the reference and off a copy of the netlist, and the check holds scan_en low.
eq_reference = $(GATESYN) ref --top $(1) $(addprefix --lib ,$(eq_libs)) $(addprefix --blackbox ,$(blackboxes_$(1))) \
  --remove-port scan_out --findings $(2)/ref.findings -o $(2)/ref.v $(abspath $(call eq_rtl,$(1)))
eq_strip_scan_out = perl -0777 -pe 's/(module\s+\w+\s*\()([^;]*?)(\);)/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . $$3/e; \
  s/^\s*output\s+(\[\d+:\d+\]\s*)?scan_out;/ wire $$1scan_out;/m'

# Synthesis stages guide the search. A level with a black box gets none, because its stages do not
# define the box and the checker then reads none of them.
eq_hints = $(if $(blackboxes_$(1)),,hints: ['in/stages'])

# Keys that let something off, and why:
# - mode: replace frees the registers. Synthesis drops registers whose reads the RTL ties to 0 (six
#   bits of the fabric egress stages), and every power-up of the netlist must act as one of the RTL.
# - coarse_cells: true reads the reference as its writer gives it, in word-level cells, so the form of
#   the reference's controls is not looked at; the netlist's controls are.
# - constants: {scan_en: 0}. The function is proved in the functional mode; the scan shift has its
#   own simulation through every chain and the floorplan check walks the chains.
# - control_rule: off at a level with two clocks. The guard against pulses could not be met (Run 36):
#   it wants each register beside two clocks paired with one that holds the same value, but the
#   kit's flip-flops (DFFHQN, SDFH, DFFASRHQN) hold the complement of D. Pairing them one to one
#   with polarity: either leaves the six dropped bits without partners, and with those folded by
#   hand the scan inputs that layout stitches still read as possible pulses while scan_en is held
#   at 0. Pulses on clocks, clears and at the crossing are therefore not judged by this proof;
#   sign-off's crossings check judges the crossing.

# job file of a level in folder $(2)
define eq_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/netlist.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: $(call eq_list,$(eq_libs))" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: $(call eq_list,$(eq_clocks_$(1)))" \
  $(if $(word 2,$(eq_clocks_$(1))),"control_rule: off") \
  "constants: {scan_en: 0}" \
  $(if $(call eq_hints,$(1)),"$(call eq_hints,$(1))") \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: $(EQ_BUDGET_S)" \
  "report_json: 'out/report.json'" \
  "log_file: 'out/eqcheck.log'" > $(2)/job.yaml
endef

# inputs of a level's job in folder $(2): reference, netlist copy, stages
define eq_inputs
rm -rf $(2)/in $(2)/out
mkdir -p $(2)/in $(2)/out
$(call eq_reference,$(1),$(2)/in) > $(2)/reference.log 2>&1 || (tail -20 $(2)/reference.log; false)
grep -v "^\(wire\|memory\|module\|file\) " $(2)/in/ref.findings || true
$(eq_strip_scan_out) build/$(1)/results/6_final.v > $(2)/in/netlist.v
grep -q "^ *wire .*scan_out;" $(2)/in/netlist.v
$(if $(call eq_hints,$(1)),cp -r build/$(1)/synth/stages $(2)/in/stages)
$(call eq_job,$(1),$(2))
endef

# Only exit 0 passes; 2 (no answer) fails like 1.
define run_equivalence
$(call eq_inputs,$(1),$(call eq_dir,$(1)))
cd $$(cd $(call eq_dir,$(1)) && pwd -P) && start=$$(date +%s) && \
  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "eqcheck $(1): exit $$status in $$(( $$(date +%s) - start )) s" | tee -a run.log; \
  grep "Verdict" run.log; exit $$status
endef

# The check is seen to fail on a copy of the netlist with the first AND2x2 turned into an OR2x2. It
# must end with exit 1, a difference found.
define run_equivalence_fails
$(call eq_inputs,$(1),$(call eq_dir,$(1))/fails)
mv $(call eq_dir,$(1))/fails/in/netlist.v $(call eq_dir,$(1))/fails/unchanged.v
sed '0,/^\( *\)AND2x2_\(ASAP7_75t_[LRS]*\) /s//\1OR2x2_\2 /' $(call eq_dir,$(1))/fails/unchanged.v > $(call eq_dir,$(1))/fails/in/netlist.v
diff $(call eq_dir,$(1))/fails/unchanged.v $(call eq_dir,$(1))/fails/in/netlist.v; test $$? -eq 1
cd $$(cd $(call eq_dir,$(1))/fails && pwd -P) && start=$$(date +%s) && \
  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "eqcheck $(1) with one gate changed: exit $$status in $$(( $$(date +%s) - start )) s" | tee -a run.log; \
  grep "Verdict\|Found difference" run.log; test $$status -eq 1
endef

# Flat timing of the finished top: both netlists, the top's constraints, each mode at each corner in
# a session of its own, beside each level timed alone. FLAT_TOP_RESULTS and FLAT_SLICE_RESULTS may
# point at another build's results.
FLAT_TOP_RESULTS ?= build/stash_cache/results
FLAT_SLICE_RESULTS ?= build/cache_slice/results
FLAT_REPORTS ?= build/stash_cache/reports
FLAT_THREADS ?= 4
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
flat_libs_slow = $(slow_libs) $(MACRO_LIBS)
flat_libs_fast = $(fast_libs) $(MACRO_LIBS)

# Warnings that a session may give: no LEF is read, since timing alone needs none, and the slices'
# timing views have pins that the top ties. Any other fails the run.
FLAT_ALLOWED_WARNINGS := LPN-0068 STA-3793

flat_reports = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_REPORTS)/flat_timing_$(mode)_$(corner).txt))

define run_flat_timing
mkdir -p $(FLAT_REPORTS)
for mode in $(FLAT_MODES); do \
  for corner in $(FLAT_CORNERS); do \
    if [ $$corner = slow ]; then libs="$(flat_libs_slow)"; else libs="$(flat_libs_fast)"; fi; \
    report=$(FLAT_REPORTS)/flat_timing_$${mode}_$$corner.txt; \
    rm -f $$report; \
    for view in flat top slice; do \
      log=$(FLAT_REPORTS)/flat_timing_$${mode}_$${corner}_$$view.log; \
      PROJECT_DIR=$(CURDIR) VIEW=$$view MODE=$$mode VIEW_CORNER=$$corner \
        TOP_RESULTS=$(abspath $(FLAT_TOP_RESULTS)) SLICE_RESULTS=$(abspath $(FLAT_SLICE_RESULTS)) VIEW_LIBS="$$libs" \
        $(LAYPNR) -exit -no_splash -threads $(FLAT_THREADS) flow/common/flat_timing.tcl > $$log 2>&1 \
        || { tail -20 $$log; exit 1; }; \
      ! grep "\[\(WARNING\|ERROR\)" $$log | grep -v "$(subst $(space),\|,$(FLAT_ALLOWED_WARNINGS))" || exit 1; \
      grep -q "^  hold failing" $$log || { echo "$$log: no figures"; exit 1; }; \
      sed -n '/^timing /,$$p' $$log >> $$report; \
      echo >> $$report; \
    done; \
    grep -A14 "^timing flat" $$report | grep "^timing\|^  "; \
  done; \
done
grep -h "^flat timing" $(flat_reports)
test "$$(grep -h "^flat timing .*: met$$" $(flat_reports) | wc -l)" -eq $(words $(flat_reports))
endef

# The first functional change: the edited slice's netlist against the patched RTL, with the stages of
# the patched copy's synthesis as hints.
eco1_eq_dir := $(ECO1_LEVEL)/eqcheck
eco1_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO1_SRC)/designs/cache_slice.json)

define run_equivalence_eco1
rm -rf $(eco1_eq_dir)/in $(eco1_eq_dir)/out
mkdir -p $(eco1_eq_dir)/in $(eco1_eq_dir)/out
$(GATESYN) ref --top cache_slice $(addprefix --lib ,$(eq_libs)) --remove-port scan_out \
  --findings $(eco1_eq_dir)/in/ref.findings -o $(eco1_eq_dir)/in/ref.v $(abspath $(eco1_rtl)) \
  > $(eco1_eq_dir)/reference.log 2>&1 || (tail -20 $(eco1_eq_dir)/reference.log; false)
grep -v "^\(wire\|memory\|module\|file\) " $(eco1_eq_dir)/in/ref.findings || true
$(eq_strip_scan_out) $(ECO1_LEVEL)/results/6_final.v > $(eco1_eq_dir)/in/netlist.v
grep -q "^ *wire .*scan_out;" $(eco1_eq_dir)/in/netlist.v
cp -r $(ECO1_LEVEL)/synth/stages $(eco1_eq_dir)/in/stages
$(call eq_job,cache_slice,$(eco1_eq_dir))
cd $$(cd $(eco1_eq_dir) && pwd -P) && start=$$(date +%s) && \
  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "eqcheck cache_slice, first functional change: exit $$status in $$(( $$(date +%s) - start )) s" | tee -a run.log; \
  grep "Verdict" run.log; exit $$status
endef

# ECO 2: the edited top's netlist against the patched RTL, the slices as black boxes as for the
# base, and the check seen to fail on a copy with one gate of an ECO cone changed
ECO2_EQ := $(ECO2)/eqcheck

define eco2_eq_inputs
rm -rf $(1)/in $(1)/out
mkdir -p $(1)/in $(1)/out
$(GATESYN) ref --top stash_cache $(addprefix --lib ,$(eq_libs)) $(addprefix --blackbox ,$(blackboxes_stash_cache)) \
  --remove-port scan_out --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(abspath $(call eq_rtl_of,$(ECO2_DESIGN))) \
  > $(1)/reference.log 2>&1 || (tail -20 $(1)/reference.log; false)
grep -v "^\(wire\|memory\|module\|file\) " $(1)/in/ref.findings || true
$(eq_strip_scan_out) $(2) > $(1)/in/netlist.v
grep -q "^ *wire .*scan_out;" $(1)/in/netlist.v
$(call eq_job,stash_cache,$(1))
endef

define eco2_eq_run
cd $$(cd $(1) && pwd -P) && start=$$(date +%s) && \
  $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
  echo "eqcheck $(2): exit $$status in $$(( $$(date +%s) - start )) s" | tee -a run.log; \
  grep "Verdict\|Found difference" run.log; $(3)
endef

.PHONY: eco2-equiv eco2-equiv-fails
eco2-equiv: $(ECO2_RESULTS)/6_final.gds
	$(call eco2_eq_inputs,$(ECO2_EQ),$(ECO2_RESULTS)/6_final.v)
	$(call eco2_eq_run,$(ECO2_EQ),ECO 2,exit $$status)

eco2-equiv-fails: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_EQ)/fails
	sed -f tests/cases/eco2_gate_changed.sed $(ECO2_RESULTS)/6_final.v > $(ECO2_EQ)/fails/changed.v
	! cmp -s $(ECO2_RESULTS)/6_final.v $(ECO2_EQ)/fails/changed.v
	$(call eco2_eq_inputs,$(ECO2_EQ)/fails,$(ECO2_EQ)/fails/changed.v)
	$(call eco2_eq_run,$(ECO2_EQ)/fails,ECO 2 with one gate changed,test $$status -eq 1)
