# Nacrite-SRG: synthesis, placement, equivalence and sign-off runs, all built into build/

BUILD := build
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
SYNTH_DIR := $(BUILD)/synth
FLOW_CONFIG ?= flow/config.mk
FLOW_FILES := $(filter-out $(FLOW_CONFIG),$(wildcard $(dir $(FLOW_CONFIG))*))
FLOW_SDC := constraints/srg_flow.sdc
FLOW_WORK := $(BUILD)/pnr
PLACE_DIR := $(BUILD)/place
EQ_DIR := $(BUILD)/eqcheck
SIGNOFF_CONFIG := signoff/srg.toml

include tools/tools.mk

.PHONY: all synth place placed-checks eqcheck early bench fourstate ci signoff clean

all: ci

synth: $(SYNTH_DIR)/srg.v

place: $(PLACE_DIR)/srg.def

placed-checks: $(PLACE_DIR)/checked

eqcheck: $(EQ_DIR)/pass

early: $(PLACE_DIR)/srg.def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/srg.def --out $(BUILD)/signoff/early

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/bench

fourstate: $(BUILD)/fourstate/pass

# Landing checks; each step is tried and the last line counts them
CI_STEPS := bench fourstate place placed-checks eqcheck early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff:
	@echo "make signoff: the flow ends at global placement so far, so there is no layout to sign off" >&2
	@exit 1

clean:
	rm -rf $(BUILD)/*
