# mmrx block: RTL to placed design, sign-off and hand-off views
#
# make bench      testbench runs through the sign-off command (design, bench)
# make synth      synthesis to build/synth
# make place      floorplan, grid, scan and placement to build/flow
# make signoff    the whole sign-off run and the project's own checks
# make views      hand-off views of the routed design, read back by views-check
# make mutant-proofs   proofs for the surviving mutants
# make ci         what CI runs on every landing

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
THREADS ?= 8
SIGNOFF_CONFIG := signoff/mmrx.toml

export THREADS

.PHONY: all bench mutants mutant-proofs coverage signoff ci ci-function ci-flow clean

all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include signoff/signoff.mk

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

clean:
	rm -rf $(BUILD)/*

# Surviving mutants that no input reaches: unit equivalence (tools/tools.mk), then the property
# checker on the receiver and the tracker. Each run must end as listed: PASS where it proves,
# FAIL on its bad case.
PROOF_DIR := $(BUILD)/proofs
PROOF_RUNS := rx_express:PASS tracker_express:PASS rx_express_bad:FAIL tracker_free:FAIL

mutant-proofs: equiv-survivors
	@mkdir -p $(PROOF_DIR)
	@for run in $(PROOF_RUNS); do \
	  task=$${run%%:*}; want=$${run##*:}; \
	  (cd tests/cases && timeout 1800 sby -f -d $(ROOT)/$(PROOF_DIR)/sby_$$task mutant_survivors.sby $$task) \
	    > $(PROOF_DIR)/sby_$$task.log 2>&1; \
	  result=$$(grep -o 'DONE ([A-Z]*' $(PROOF_DIR)/sby_$$task.log | tail -1 | cut -c7-); \
	  echo "$$task: $${result:-no result} (expected $$want)"; \
	  [ "$$result" = "$$want" ] || exit 1; \
	done

# every landing: bench through the sign-off command, then the flow through placement
ci: tools-check ci-function ci-flow

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-flow: test-cells synth global-place place
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(BUILD)/flow/6_global_place.v
	$(MAKE) --no-print-directory layout-check layout-check-negative flow-check-negative views-check-negative signoff-checks-negative
	$(MAKE) --no-print-directory sim-xcheck sim-xcheck-negative
	$(MAKE) --no-print-directory scan-sim scan-sim-negative SCAN_NETLIST=$(BUILD)/flow/7_place.v
	$(MAKE) --no-print-directory flow-early
