# synthesis, simulation and equivalence with the installed tools

include cells/cells.mk

PYTHON ?= python3
KIT_DIR ?= build/kit
PDK_ROOT ?= /opt/pdk
PDK ?= sky130A
# frozen RTL for the layout, delivered RTL for the bench and proofs
FROZEN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))")
BENCH_TOP := $(shell $(PYTHON) -c "import json; print(json.load(open('eco/design.json'))['bench']['top'])")
BENCH_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")
BENCH_TESTS := $(shell $(PYTHON) -c "import json; print(' '.join(a.split('=', 1)[1] for a in json.load(open('eco/design.json'))['bench']['plusargs']))")
KIT_MODELS = $(addprefix -v $(PDK_ROOT)/$(PDK)/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
SRAM_MODEL = tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: synth eco-synth synth-sizes equiv equiv-mutant equiv-layout sim sim-netlist sim-random sim-random-negative staging-replay-negative

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 4
DQ_DEPTH ?=
SYNTH_NETLIST = $(SYNTH_DIR)/mmrx.v
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/mmrx.v

# $(1) RTL files, synthesized into the folder of the target
define synthesize
	@mkdir -p $(@D)
	env KIT_DIR=$(KIT_DIR) SYNTH_DIR=$(@D) DQ_DEPTH=$(DQ_DEPTH) SDC=constraints/func.sdc \
	  RTL_FILES="$(1)" SYNTH_THREADS=$(SYNTH_THREADS) \
	  gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { grep -A3 ERROR $(@D)/synth.log; rm -f $@; exit 1; }
	@grep 'FLOW-040' $(@D)/synth.log
	@cat $(@D)/reports/counts.txt
	$(CELL_CHECK) --pre-scan $@
endef

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(FROZEN_FILES) constraints/func.sdc tools/synth.tcl $(KIT_DIR)/cells.txt
	$(call synthesize,$(FROZEN_FILES))

# the same run on the delivered RTL, for the ECO
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(DESIGN_FILES) constraints/func.sdc tools/synth.tcl $(KIT_DIR)/cells.txt
	$(call synthesize,$(DESIGN_FILES))

# cell counts at the three accepted queue depths
synth-sizes:
	for depth in 16 32 48; do \
	  $(MAKE) --no-print-directory synth DQ_DEPTH=$$depth SYNTH_DIR=build/synth/dq$$depth || exit 1; \
	done
	@for depth in 16 32 48; do echo "DQ_DEPTH $$depth:"; cat build/synth/dq$$depth/reports/counts.txt; done

# equivalence of the synthesized netlist with the RTL
# The checker refuses inputs behind a link and inputs in its working folder,
# so it runs in the real path of the build folder with its inputs one level down.
EQUIV_DIR = $(SYNTH_DIR)/equiv

equiv: $(SYNTH_NETLIST)
	cp $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(EQUIV_DIR)/in/cells.lib
	cp $(KIT_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(EQUIV_DIR)/in/sram.lib
	cp tools/equiv_synth.yaml $(EQUIV_DIR)/job.yaml
	cd "$$(realpath $(EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; \
	  [ $$status -eq 0 ] || { echo "equivalence exited $$status"; exit 1; }

# the same job on a netlist with one gate changed must find the difference
equiv-mutant: $(SYNTH_NETLIST)
	rm -rf $(SYNTH_DIR)/mutant && mkdir -p $(SYNTH_DIR)/mutant/in
	cp -r $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/stages $(SYNTH_DIR)/mutant/in/
	cp $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SYNTH_DIR)/mutant/in/cells.lib
	cp $(KIT_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(SYNTH_DIR)/mutant/in/sram.lib
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(EQUIV_DIR)/in/net.v > $(SYNTH_DIR)/mutant/in/net.v
	! cmp -s $(EQUIV_DIR)/in/net.v $(SYNTH_DIR)/mutant/in/net.v
	cp tools/equiv_synth.yaml $(SYNTH_DIR)/mutant/job.yaml
	cd "$$(realpath $(SYNTH_DIR)/mutant)" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; \
	  [ $$status -eq 1 ] || { echo "equivalence on the changed netlist exited $$status, expected 1"; exit 1; }

# Surviving mutants of the sign-off draw, each unit against its RTL as written: mutants 7 and 93
# with the express contexts' abandon code taken out by the wrapper (the property run shows that
# no input gives it), and staging with the word count cleared while word_valid is low. The staging
# job leaves req_waiting unconnected, so the staging half of mutant 3 rests on the property
# checker's miter in tests/cases/mutant_3.sby. The last two jobs must end in a difference.
MUTANT_DIR = $(PROOF_DIR)
MUTANT_SYNTH_FLAGS = --dont-use 'sky130_fd_sc_hd__sdf*' --dont-use 'sky130_fd_sc_hd__clkbuf_*' \
  --dont-use 'sky130_fd_sc_hd__clkinv_*' --dont-use 'sky130_fd_sc_hd__decap_*' --dont-use 'sky130_fd_sc_hd__diode_*' \
  --same-polarity --no-loops --registers keep --threads $(SYNTH_THREADS)
REGS_UNIT = $(ECO_RTL)/mmrx_pkg.sv $(ECO_RTL)/mmrx_clock_gate.sv $(ECO_RTL)/mmrx_regs.sv tests/cases/mutant_regs_express.sv
STAGE_UNIT = $(ECO_RTL)/mmrx_pkg.sv $(ECO_RTL)/mmrx_clock_gate.sv $(ECO_RTL)/mmrx_stage.sv tests/cases/mutant_stage_word.sv

# $(1) job folder, $(2) top, $(3) files, $(4) reference parameter, $(5) netlist parameter,
# $(6) patch of the netlist's RTL or nothing, $(7) expected exit status
define unit_equiv
	rm -rf $(1) && mkdir -p $(1)/in $(1)/rtl
	cp $(ECO_RTL)/*.sv $(1)/rtl/
	$(if $(6),patch -s -d $(1) -p1 < $(6))
	cp $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(1)/in/cells.lib
	gatesyn ref --top $(2) -G $(4) --lib $(1)/in/cells.lib -o $(1)/in/ref.v $(3) \
	  > $(1)/ref.log 2>&1 || { tail -3 $(1)/ref.log; exit 1; }
	gatesyn --top $(2) -G $(5) --lib $(1)/in/cells.lib $(MUTANT_SYNTH_FLAGS) --stages $(1)/in/stages -o $(1)/in/net.v \
	  $(patsubst $(ECO_RTL)/%,$(1)/rtl/%,$(3)) > $(1)/synth.log 2>&1 || { tail -3 $(1)/synth.log; exit 1; }
	sed 's/mmrx_regs_express/$(2)/' tools/equiv_mutant.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -1 eqcheck.out; \
	  [ $$status -eq $(7) ] || { echo "$(1): equivalence exited $$status, expected $(7)"; exit 1; }
endef

.PHONY: equiv-survivors

equiv-survivors: $(KIT_DIR)/cells.txt $(DESIGN_FILES)
	$(call unit_equiv,$(MUTANT_DIR)/mutant_7,mmrx_regs_express,$(REGS_UNIT),LIMIT=1,LIMIT=1,tests/cases/mutant_7.patch,0)
	$(call unit_equiv,$(MUTANT_DIR)/mutant_93,mmrx_regs_express,$(REGS_UNIT),LIMIT=1,LIMIT=1,tests/cases/mutant_93.patch,0)
	$(call unit_equiv,$(MUTANT_DIR)/stage_word,mmrx_stage_word,$(STAGE_UNIT),MASK=0,MASK=1,,0)
	$(call unit_equiv,$(MUTANT_DIR)/mutant_7_free,mmrx_regs_express,$(REGS_UNIT),LIMIT=0,LIMIT=0,tests/cases/mutant_7.patch,1)
	$(call unit_equiv,$(MUTANT_DIR)/stage_word_bad,mmrx_stage_word,$(STAGE_UNIT),MASK=0,MASK=2,,1)

# equivalence of the placed netlist with scan, in functional mode
LAYOUT_NETLIST ?=
LAYOUT_EQUIV_DIR = $(SYNTH_DIR)/equiv_layout

equiv-layout: $(SYNTH_NETLIST)
	@test -n "$(LAYOUT_NETLIST)" || { echo "LAYOUT_NETLIST is not set"; exit 1; }
	rm -rf $(LAYOUT_EQUIV_DIR) && mkdir -p $(LAYOUT_EQUIV_DIR)/in
	cp -r $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $(EQUIV_DIR)/in/stages $(LAYOUT_EQUIV_DIR)/in/
	cp $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(LAYOUT_EQUIV_DIR)/in/cells.lib
	cp $(KIT_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib $(LAYOUT_EQUIV_DIR)/in/sram.lib
	$(PYTHON) scripts/remove_ports.py --top mmrx --port scan_out $(LAYOUT_NETLIST) $(LAYOUT_EQUIV_DIR)/in/net.v
	cp tools/equiv_layout.yaml $(LAYOUT_EQUIV_DIR)/job.yaml
	cd "$$(realpath $(LAYOUT_EQUIV_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; \
	  [ $$status -eq 0 ] || { echo "equivalence exited $$status"; exit 1; }

# simulation of the testbench, one run per test
SIM_DIR ?= build/sim
SIM_SEED ?= 1
SIM_DEFINES = -DFUNCTIONAL -DUNIT_DELAY=

sim: $(foreach test,$(BENCH_TESTS),$(SIM_DIR)/rtl_$(test).log)

$(SIM_DIR)/rtl_%.log: $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	@mkdir -p $(SIM_DIR)
	poppy sim $(SIM_DEFINES) $(KIT_MODELS) -v $(SRAM_MODEL) \
	  $(DESIGN_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) +test=$* > $@.run 2>&1; \
	  status=$$?; grep -m1 "^BENCH" $@.run; \
	  [ $$status -eq 0 ] && grep -qx "BENCH PASS" $@.run && ! grep -q "BENCH FAIL" $@.run || { echo "simulation $* failed (exit $$status)"; exit 1; }
	mv $@.run $@

# a staging schedule replayed at the block's ports, from the steps file that the Makefile writes
$(SIM_DIR)/replay_%.log: $(SIM_DIR)/replay_%.txt $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	@mkdir -p $(SIM_DIR)
	poppy sim $(SIM_DEFINES) $(KIT_MODELS) -v $(SRAM_MODEL) \
	  $(DESIGN_FILES) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) +test=staging_replay +schedule=$< > $@.run 2>&1; \
	  status=$$?; grep -E "^(staging replay|pending|ERROR)" $@.run | head -6; grep -m1 "^BENCH" $@.run; \
	  [ $$status -eq 0 ] && grep -qx "BENCH PASS" $@.run && ! grep -q "BENCH FAIL" $@.run || { echo "staging replay $* failed (exit $$status), log $@.run"; exit 1; }
	mv $@.run $@

# bad case: the replay of fragments_express on the write path with round robin among waiting lines
# (tests/cases/wrpath_round_robin.patch) must lose a frame
REPLAY_BAD_DIR = $(SIM_DIR)/replay_bad

staging-replay-negative: $(SIM_DIR)/replay_fragments_express.txt $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	@rm -rf $(REPLAY_BAD_DIR) && mkdir -p $(REPLAY_BAD_DIR)/rtl
	cp $(ECO_RTL)/mmrx_wrpath.sv $(REPLAY_BAD_DIR)/rtl/
	patch -d $(REPLAY_BAD_DIR) -p1 < tests/cases/wrpath_round_robin.patch
	@poppy sim $(SIM_DEFINES) $(KIT_MODELS) -v $(SRAM_MODEL) \
	  $(patsubst $(ECO_RTL)/mmrx_wrpath.sv,$(REPLAY_BAD_DIR)/rtl/mmrx_wrpath.sv,$(DESIGN_FILES)) $(BENCH_FILES) \
	  --top $(BENCH_TOP) --seed $(SIM_SEED) +test=staging_replay +schedule=$< > $(REPLAY_BAD_DIR)/run.log 2>&1; \
	  status=$$?; grep -m1 '^BENCH' $(REPLAY_BAD_DIR)/run.log; \
	  [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $(REPLAY_BAD_DIR)/run.log \
	  && echo "staging replay bad case failed as it must (exit $$status)" \
	  || { echo "staging replay bad case did not fail (exit $$status), log $(REPLAY_BAD_DIR)/run.log"; exit 1; }

# the bench from random register values in the block: every test for each seed of RANDOM_SEEDS; a
# run passes only on exit 0 with the bench's pass line, since a failed assertion exits 1
RANDOM_SEEDS ?= 1 2 3

sim-random: $(foreach seed,$(RANDOM_SEEDS),$(foreach test,$(BENCH_TESTS),$(SIM_DIR)/random$(seed)_$(test).log))

$(SIM_DIR)/random%.log: $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	@mkdir -p $(SIM_DIR)
	@seed=$$(echo '$*' | cut -d_ -f1); test=$$(echo '$*' | cut -d_ -f2-); \
	  poppy sim $(SIM_DEFINES) $(KIT_MODELS) -v $(SRAM_MODEL) $(DESIGN_FILES) $(BENCH_FILES) \
	    --top $(BENCH_TOP) --seed $(SIM_SEED) --two-state=random:$$seed --two-state-module mmrx \
	    +test=$$test > $@.run 2>&1; \
	  status=$$?; echo "random start $$seed, $$test: $$(grep -m1 '^BENCH' $@.run) (exit $$status)"; \
	  [ $$status -eq 0 ] && grep -qx "BENCH PASS" $@.run && ! grep -q "BENCH FAIL" $@.run || { echo "random start $$seed, $$test failed, log $@.run"; exit 1; }
	@mv $@.run $@

# bad case: the receiver's event queue assertion without its reset guard judges the random state
# before the reset has acted, and the run from seed 1 must fail
RANDOM_BAD_DIR = $(SIM_DIR)/random_bad

sim-random-negative: $(DESIGN_FILES) $(BENCH_FILES) $(SRAM_MODEL)
	@rm -rf $(RANDOM_BAD_DIR) && mkdir -p $(RANDOM_BAD_DIR)
	sed 's/disable iff (!rst_n) !(queue_overflow/!(queue_overflow/' $(ECO_RTL)/mmrx_rx.sv > $(RANDOM_BAD_DIR)/mmrx_rx.sv
	@! cmp -s $(ECO_RTL)/mmrx_rx.sv $(RANDOM_BAD_DIR)/mmrx_rx.sv || { echo "random start bad case: the guard was not found"; exit 1; }
	@poppy sim $(SIM_DEFINES) $(KIT_MODELS) -v $(SRAM_MODEL) \
	  $(patsubst $(ECO_RTL)/mmrx_rx.sv,$(RANDOM_BAD_DIR)/mmrx_rx.sv,$(DESIGN_FILES)) $(BENCH_FILES) \
	  --top $(BENCH_TOP) --seed $(SIM_SEED) --two-state=random:1 --two-state-module mmrx \
	  +test=apb > $(RANDOM_BAD_DIR)/run.log 2>&1; \
	  status=$$?; grep -m1 'event queue overflow' $(RANDOM_BAD_DIR)/run.log; \
	  [ $$status -ne 0 ] && grep -q 'event queue overflow' $(RANDOM_BAD_DIR)/run.log \
	  && echo "random start bad case failed as it must (exit $$status)" \
	  || { echo "random start bad case did not fail (exit $$status), log $(RANDOM_BAD_DIR)/run.log"; exit 1; }

# the ECO's synthesized netlist under the same bench, from unknown register values
sim-netlist: $(foreach test,$(BENCH_TESTS),$(SIM_DIR)/netlist_$(test).log)

$(SIM_DIR)/netlist_%.log: $(ECO_SYNTH_NETLIST) $(BENCH_FILES) $(SRAM_MODEL)
	@mkdir -p $(SIM_DIR)
	poppy sim $(SIM_DEFINES) -nospecify $(KIT_MODELS) -v $(SRAM_MODEL) \
	  $(ECO_SYNTH_NETLIST) $(BENCH_FILES) --top $(BENCH_TOP) --seed $(SIM_SEED) +test=$* > $@.run 2>&1; \
	  status=$$?; grep -m1 "^BENCH" $@.run; \
	  [ $$status -eq 0 ] && grep -qx "BENCH PASS" $@.run && ! grep -q "BENCH FAIL" $@.run || { echo "netlist simulation $* failed (exit $$status)"; exit 1; }
	mv $@.run $@

# the installed tools that the make recipes call
.PHONY: tools-check
tools-check:
	@for command in gatesyn laypnr poppy eqcheck; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done
	@echo "synthesis, layout, simulation and equivalence tools found"
include tools/sim.mk
