RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300

SOURCE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(SOURCE)../build/model)
MESSAGES := $(SOURCE)miss_protocol.m
PIPELINE := $(SOURCE)bank_pipeline.m

.PHONY: model checks mutants clean

model: checks mutants

# $(call verify,run name,model,constant edits,deadlock mode,pass or fail)
# Each run gets its own copy of the model with the edited constants. A time-out, a crash or a
# missing summary line fails the run. A mutant passes only when the verifier prints an error trace.
define verify
	@mkdir -p $(BUILD)
	@cp $(2) $(BUILD)/$(1).m
	@for edit in $(3); do \
	  constant=$${edit%%=*}; value=$${edit#*=}; \
	  grep -q "^  $$constant: " $(BUILD)/$(1).m || { echo "$(1): $(2) has no constant $$constant"; exit 1; }; \
	  sed -i "s/^  $$constant: .*;/  $$constant: $$value;/" $(BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) -O2 -mcx16 -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$(1).log | tail -n 1); \
	error=$$(grep -m 1 -A 3 'error trace for the error' $(BUILD)/$(1).log | sed -n '2,$$s/^[[:space:]]\{1,\}\(.\)/\1/p' | head -n 1); \
	[ -n "$$error" ] || error=$$(grep -m 1 'liveness property .* violated' $(BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then result="FAIL time-out after $(TIME_LIMIT) s"; \
	elif [ "$(5)" = pass ] && [ $$status -eq 0 ] && grep -q 'No error found' $(BUILD)/$(1).log && [ -n "$$states" ]; then result=PASS; \
	elif [ "$(5)" = fail ] && [ $$status -eq 1 ] && [ -n "$$error" ]; then result="PASS caught: $$error"; \
	else result="FAIL status $$status $$error"; fi; \
	printf '%-34s %10s states %5s s  %s\n' $(1) "$${states:-?}" $$seconds "$$result" | tee -a $(BUILD)/summary.txt; \
	case "$$result" in PASS*) ;; *) exit 1 ;; esac
endef

checks:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/summary.txt
	$(call verify,miss_protocol,$(MESSAGES),,stuck,pass)
	$(call verify,bank_pipeline_one_way,$(PIPELINE),,stuttering,pass)
	$(call verify,bank_pipeline_two_ways,$(PIPELINE),CORE_MASK=3 STASH_MASK=3 PROVE_LIVENESS=false,stuttering,pass)
	$(call verify,bank_pipeline_stash_way,$(PIPELINE),CORE_MASK=3 STASH_MASK=2 INSERT_RANK=0 PROVE_LIVENESS=false,stuttering,pass)
	$(call verify,bank_pipeline_split_ways,$(PIPELINE),CORE_MASK=1 STASH_MASK=2 PROVE_LIVENESS=false,stuttering,pass)

# every check of the models is seen to fail once on a broken rule
mutants:
	$(call verify,miss_protocol_mutant_1,$(MESSAGES),MUTANT=1,stuck,fail)
	$(call verify,miss_protocol_mutant_2,$(MESSAGES),MUTANT=2,stuck,fail)
	$(call verify,miss_protocol_mutant_3,$(MESSAGES),MUTANT=3,stuck,fail)
	$(call verify,miss_protocol_mutant_4,$(MESSAGES),MUTANT=4,stuck,fail)
	$(call verify,miss_protocol_mutant_5,$(MESSAGES),MUTANT=5,stuck,fail)
	$(call verify,miss_protocol_mutant_6,$(MESSAGES),MUTANT=6,stuck,fail)
	$(call verify,bank_pipeline_mutant_1,$(PIPELINE),MUTANT=1 CORE_MASK=3 STASH_MASK=3 PROVE_LIVENESS=false,stuttering,fail)
	$(call verify,bank_pipeline_mutant_2,$(PIPELINE),MUTANT=2 PROVE_LIVENESS=false,stuttering,fail)
	$(call verify,bank_pipeline_mutant_3,$(PIPELINE),MUTANT=3 PROVE_LIVENESS=false,stuttering,fail)
	$(call verify,bank_pipeline_mutant_4,$(PIPELINE),MUTANT=4,off,fail)
	$(call verify,bank_pipeline_mutant_4_stuck,$(PIPELINE),MUTANT=4 PROVE_LIVENESS=false,stuttering,fail)
	$(call verify,bank_pipeline_mutant_5,$(PIPELINE),MUTANT=5 CORE_MASK=3 STASH_MASK=3 PROVE_LIVENESS=false,stuttering,fail)
	$(call verify,bank_pipeline_mutant_6,$(PIPELINE),MUTANT=6 CORE_MASK=3 STASH_MASK=3 PROVE_LIVENESS=false,stuttering,fail)

clean:
	rm -rf $(BUILD)
