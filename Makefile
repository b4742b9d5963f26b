# mmrx block: RTL to placed design, sign-off and hand-off views
#
# make bench      testbench runs through the sign-off command (design, bench)
# make synth      synthesis to build/synth
# make place      floorplan, grid, scan and placement to build/flow
# make signoff    the whole sign-off run and the project's own checks
# make views      hand-off views of the routed design, read back by views-check
# make ci         what CI runs on every landing

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
THREADS ?= 8
SIGNOFF_CONFIG := signoff/mmrx.toml

export THREADS

.PHONY: all bench mutants coverage signoff ci ci-function ci-flow clean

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
