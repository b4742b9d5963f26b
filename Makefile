# mmrx block: RTL to placed design, sign-off and hand-off views
#
# make bench      testbench runs on the delivered RTL through the sign-off command (design, bench)
# make synth      synthesis of the frozen RTL to build/synth
# make place      floorplan, grid, scan and placement to build/flow
# make eco-rtl    the delivered RTL, rtl/ with eco/rtl.patch, in build/eco/rtl
# make eco-synth  synthesis of the delivered RTL to build/eco/synth
# make eco-layout the ECO on the frozen routed database, to build/eco/flow
# make signoff    the frozen layout, the ECO on it, the whole sign-off run of the ECO and the own checks
# make views      hand-off views of the frozen routed design, read back by views-check
# make eco-views  hand-off views of the ECO, read back by eco-views-check
# make mutant-proofs   proofs for the surviving mutants
# make staging-proof   property checker on the staging rate bound
# make staging-arbiter the staging bound's arbiter part and its link fact
# make sim-directed    directed testbench runs outside the sign-off list
# make staging-replay  the staging model's loss schedules at the block's ports
# make sim-random      the bench from random register values, seeds 1 to 3
# make sim-reset-skew  the APB handshake bench under reset skew, and its bad case
# make ci         what CI runs on every landing

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
PYTHON ?= python3
THREADS ?= 8
SIGNOFF_CONFIG := signoff/mmrx-eco.toml

# ECO on the routed database of release 1.6
ECO_RTL := $(BUILD)/eco/rtl
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_FLOW_OUT := $(BUILD)/eco/flow
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL)/%,$(wildcard rtl/*.sv))

export THREADS

.PHONY: all bench mutants mutant-proofs staging-proof staging-arbiter descriptor-hold sim-directed staging-replay coverage signoff ci ci-function ci-flow clean

all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include eco/eco.mk
-include signoff/signoff.mk

bench: $(ECO_RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants: $(ECO_RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage: $(ECO_RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

clean:
	rm -rf $(BUILD)/*

# Delivered RTL: a copy of rtl/ with eco/rtl.patch applied, patched in a folder of its own and then
# moved into place. A hunk that needs fuzz or an offset fails, since the patch is made for rtl/ as it stands.
.PHONY: eco-rtl

eco-rtl: $(ECO_RTL_FILES)

$(ECO_RTL_FILES) &: $(wildcard rtl/*.sv) eco/rtl.patch
	rm -rf $(ECO_RTL).new && mkdir -p $(ECO_RTL).new/rtl
	cp rtl/*.sv $(ECO_RTL).new/rtl/
	patch -d $(ECO_RTL).new -p1 --forward --batch --fuzz 0 --no-backup-if-mismatch < eco/rtl.patch \
	  > $(ECO_RTL).new/patch.log 2>&1; status=$$?; cat $(ECO_RTL).new/patch.log; \
	  if [ $$status -ne 0 ] || grep -q offset $(ECO_RTL).new/patch.log; then \
	    echo "eco/rtl.patch does not apply cleanly to rtl/"; exit 1; fi
	rm -rf $(ECO_RTL) && mv $(ECO_RTL).new/rtl $(ECO_RTL) && rm -rf $(ECO_RTL).new

# Surviving mutants that no input reaches: unit equivalence (tools/tools.mk), then the property
# checker on the receiver, staging and the tracker. Each run must end as listed: PASS where it
# proves, FAIL on its bad case.
PROOF_DIR := $(BUILD)/proofs
# the .sby files name generated inputs as ${PROOF_ROOT}/..., so that each run reads those of its own PROOF_DIR
PROOF_ROOT = $(abspath $(PROOF_DIR))
PROOF_RUNS := mutant_survivors:rx_express:PASS mutant_survivors:tracker_express:PASS \
  mutant_survivors:rx_express_bad:FAIL mutant_survivors:tracker_free:FAIL \
  mutant_3:rx_lost_reset:PASS mutant_3:rx_lost_reset_hold:PASS \
  mutant_3:rx_lost_reset_late:FAIL mutant_3:rx_lost_reset_count:FAIL \
  mutant_3:stage_count:PASS mutant_3:stage_count_high:FAIL

# The proof files name the RTL as ../../rtl/ from tests/cases, where they run, so each run reads a
# copy of its file that names the delivered RTL instead.
PROOF_CASES = $(PROOF_DIR)/cases
proof_files = $(addprefix $(PROOF_CASES)/,$(addsuffix .sby,$(sort $(foreach run,$(1),$(firstword $(subst :, ,$(run)))))))

$(PROOF_CASES)/%.sby: tests/cases/%.sby $(ECO_RTL_FILES)
	@mkdir -p $(@D)
	sed 's|^\.\./\.\./rtl/|$(abspath $(ECO_RTL))/|' $< > $@
	@! grep -n '\.\./rtl/' $@ || { echo "$@ still names rtl/"; rm -f $@; exit 1; }

mutant-proofs: equiv-survivors mutant-3-inputs $(call proof_files,$(PROOF_RUNS))
	@mkdir -p $(PROOF_DIR)
	@for run in $(PROOF_RUNS); do \
	  file=$${run%%:*}; task=$${run#*:}; task=$${task%%:*}; want=$${run##*:}; \
	  (cd tests/cases && PROOF_ROOT=$(PROOF_ROOT) timeout 1800 sby -f -d $(PROOF_ROOT)/sby_$$task $(PROOF_ROOT)/cases/$$file.sby $$task) \
	    > $(PROOF_DIR)/sby_$$task.log 2>&1; \
	  result=$$(grep -o 'DONE ([A-Z]*' $(PROOF_DIR)/sby_$$task.log | tail -1 | cut -c7-); \
	  echo "$$file $$task: $${result:-no result} (expected $$want)"; \
	  [ "$$result" = "$$want" ] || exit 1; \
	done

# Mutant 3: a copy of the receiver whose in_eop has no reset, and the register pairs of the
# receiver and staging miters, listed from the units as Yosys reads them.
MUTANT_3_DIR := $(PROOF_DIR)/mutant_3
FORMAL_UNIT_FILES := $(ECO_RTL)/mmrx_pkg.sv tests/cases/formal_clock_gate.sv $(ECO_RTL)/mmrx_clock_gate.sv

.PHONY: mutant-3-inputs

mutant-3-inputs: $(MUTANT_3_DIR)/mmrx_rx_lost_reset.sv $(MUTANT_3_DIR)/mutant_3_rx_registers.svh \
  $(MUTANT_3_DIR)/mutant_3_stage_registers.svh

# patch refuses an output path through a link, and build/ may be one
$(MUTANT_3_DIR)/mmrx_rx_lost_reset.sv: $(ECO_RTL)/mmrx_rx.sv tests/cases/mutant_3.patch
	@mkdir -p $(@D)
	patch -s -o "$$(realpath $(@D))/$(@F)" $(ECO_RTL)/mmrx_rx.sv tests/cases/mutant_3.patch

# $(1) module, $(2) register left out, or nothing
define register_pairs
	@mkdir -p $(@D)
	yosys -q -p "plugin -i slang; \
	  read_slang --top $(1) --single-unit --ignore-timing --ignore-assertions $(FORMAL_UNIT_FILES) $(ECO_RTL)/$(1).sv; \
	  proc; flatten; select -assert-none t:\$$mem* t:\$$ff t:\$$sr; \
	  select -write $@.list t:\$$*dff* t:\$$*dlatch* %co:+[Q] w:* %i"
	sed 's|^$(1)/||; s|^\$$driver\$$||; s|\[[0-9]*\]$$||' $@.list | sort -u > $@.names
	! grep -v '^[a-z_.0-9]*\(\[[0-9]*\][a-z_.0-9]*\)*$$' $@.names
	$(if $(2),grep -qx $(2) $@.names)
	grep -vx -e '$(or $(2),-)' $@.names | awk \
	  'BEGIN { print "// generated by make mutant-3-inputs from the registers of $(1)$(if $(2), except $(2))" } \
	   { line[NR] = sprintf("`REGISTER_PAIR(%d, %s)", NR - 1, $$1) } \
	   END { printf "logic [%d:0] register_equal;\n\n", NR - 1; for (i = 1; i <= NR; i++) print line[i] }' > $@
	@echo "$$(grep -c '^`REGISTER_PAIR' $@) register pairs in $@"
endef

$(MUTANT_3_DIR)/mutant_3_rx_registers.svh: $(FORMAL_UNIT_FILES) $(ECO_RTL)/mmrx_rx.sv
	$(call register_pairs,mmrx_rx,in_eop)

$(MUTANT_3_DIR)/mutant_3_stage_registers.svh: $(FORMAL_UNIT_FILES) $(ECO_RTL)/mmrx_stage.sv
	$(call register_pairs,mmrx_stage,)

# Staging rate bound. The receiver runs prove the rules of a receiver's outputs on one receiver under
# the link contract, and each bad case (a rule that the receiver breaks) must fail. The end first cover
# must reach an express end with its frame's last word and a preemptable drop raised in the same cycle
# one cycle later, and the late end cover (an end a cycle after its last word) must stay unreached. The
# length run proves the frame length rule by induction with the receiver's oversize check kept, and
# its bad case with a limit of 20 bytes must fail. The
# split runs hold the eight staging units and the write path with the receivers replaced by those rules:
# the lemmas are proved first and assumed by the bound runs, three links are proved, the burst case must
# lose a line, and the trace run holds the schedule that staging_schedule.py writes, in which link 7's
# last express line was lost while its end event came late, and must lose no line. The staging_rate runs
# hold the real receivers: two links are proved there, and the reach run covers one link with free grants.
# Times in the last whole run (24 minutes): burst 32 s, two_links 128 s, reach 30 s, rules 52 s, bad
# cases 3 to 27 s each, end_first 16 s, late_end 9 s, length 2 s, length_bad 8 s, lemmas 162 s, split
# burst 164 s, three_links 654 s, trace 57 s. Under the age order the lemma task ends UNKNOWN, a listed
# miss, and the loop stops there; three_links then proves in 129 s on lemmas that are not proven.
STAGING_RUNS := staging_rate:burst:FAIL staging_rate:two_links:PASS staging_link:reach:PASS \
  staging_receiver:rules:PASS staging_receiver:start_gap_bad:FAIL staging_receiver:packet_gap_bad:FAIL \
  staging_receiver:frame_words_bad:FAIL staging_receiver:frame_bytes_bad:FAIL \
  staging_receiver:start_spacing_bad:FAIL staging_receiver:word_start_gap_bad:FAIL \
  staging_receiver:closed_class_bad:FAIL \
  staging_receiver:end_first:PASS staging_receiver:late_end:FAIL \
  staging_receiver:length:PASS staging_receiver:length_bad:FAIL \
  staging_split:lemmas:PASS staging_split:burst:FAIL staging_split:three_links:PASS staging_split:trace:PASS
STAGING_TIMEOUT ?= 3600
STAGING_CASE ?= [7, 48, 68, "E", 64, 85]

$(PROOF_DIR)/staging_schedule.sv: tests/cases/staging_schedule.py model/staging.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/staging_schedule.py --case '$(STAGING_CASE)' --output $@

# $(1) runs as file:task:expected result, each stopping the loop unless it ends as listed
define proof_runs
	@mkdir -p $(PROOF_DIR)
	@for run in $(1); do \
	  file=$${run%%:*}; task=$${run#*:}; task=$${task%%:*}; want=$${run##*:}; \
	  (cd tests/cases && PROOF_ROOT=$(PROOF_ROOT) timeout $(STAGING_TIMEOUT) sby -f -d $(PROOF_ROOT)/$${file}_$$task $(PROOF_ROOT)/cases/$$file.sby $$task) \
	    > $(PROOF_DIR)/$${file}_$$task.log 2>&1; \
	  result=$$(grep -o 'DONE ([A-Z]*' $(PROOF_DIR)/$${file}_$$task.log | tail -1 | cut -c7-); \
	  echo "$$file $$task: $${result:-no result} (expected $$want)"; \
	  [ "$$result" = "$$want" ] || exit 1; \
	done
endef

staging-proof: $(PROOF_DIR)/staging_schedule.sv $(call proof_files,$(STAGING_RUNS))
	$(call proof_runs,$(STAGING_RUNS))

# The arbiter bound in two parts. The write path with eight free links proves that an urgent request
# waits at most 7 cycles, given the link fact that a link which keeps its place after an urgent grant
# on a bank asks urgently there again no sooner than 8 cycles later; a 6-cycle bound and a fact of 7
# cycles must fail. The link run must prove that fact on one staging unit behind the receiver rules
# with free grants that keep the 7-cycle bound, and it fails at step 23, a listed miss, so the loop
# ends there.
ARBITER_RUNS := staging_arbiter:bound:PASS staging_arbiter:promise_bad:FAIL staging_arbiter:gap_bad:FAIL \
  staging_link_facts:needed:PASS

staging-arbiter: $(call proof_files,$(ARBITER_RUNS))
	$(call proof_runs,$(ARBITER_RUNS))

# Longest run of cycles with a live bank 1 request, which a held overflow descriptor line waits out.
# The schedule of the longest run that the staging model finds with the write path's grant order is
# held on the split run: bank 1 must stay busy for at most 16 cycles, and a limit of 15 must fail.
HOLD_CASE ?= [7, 48, 68, "E", 65, 70]
HOLD_RUNS := bank_busy:trace:PASS bank_busy:trace_short:FAIL

$(PROOF_DIR)/bank_busy_schedule.sv: tests/cases/bank_busy_schedule.py model/staging.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/bank_busy_schedule.py --case '$(HOLD_CASE)' --output $@

descriptor-hold: $(PROOF_DIR)/bank_busy_schedule.sv $(call proof_files,$(HOLD_RUNS))
	$(call proof_runs,$(HOLD_RUNS))

# Directed runs of the staging and tracker cases in the simulator, one log each under build/sim.
# late_end abandons link 7's preempted frame at the express eop word, which lost the express frame
# while the receiver queued the drop ahead of the end event; abandon_after_end has the drop a cycle later.
# nobuf_start refuses lines for no buffer after their frames' end events, so that a kill meets the next
# start; reclaim_rate holds two suspended frames under line rate at the reset values, and reclaim_need
# fills the buffer with suspended frames that the reclaim must drop. The sign-off list holds 12 tests,
# so these run here and in CI.
DIRECTED_TESTS := staging staging_drop splice_wait splice_owed close_overrun nobuf_stall splice_commit \
  abandon_after_end late_end nobuf_start reclaim_rate reclaim_need

sim-directed: $(foreach test,$(DIRECTED_TESTS),$(SIM_DIR)/rtl_$(test).log)

# Schedules of the staging model replayed at the block's ports from reset (tests/cases/staging_*.json).
# word_gaps and start_gaps have single idle cycles between some words; word_gaps adds on link 0 a
# preemptable frame with rx_err on its SMD word right after the shortest gap, whose drop would meet
# link 0's late last line, and start_gaps holds the next frame itself. fragments_express and
# fragments_preemptable are two schedules with preempted frames that the staging search found to lose
# a line under round robin among waiting lines, and tight_start the one in which the present order's
# flush leaves latest before the next start. Each run passes only when every frame is delivered
# and no unit asserts.
REPLAY_CASES := word_gaps start_gaps fragments_express fragments_preemptable tight_start
REPLAY_PROBES_word_gaps := --probe 0:S

.PRECIOUS: $(SIM_DIR)/replay_%.txt

$(SIM_DIR)/replay_%.txt: tests/cases/staging_%.json tests/cases/staging_replay.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/staging_replay.py $< $(REPLAY_PROBES_$*) --output $@

staging-replay:
	@status=0; for case in $(REPLAY_CASES); do \
	  $(MAKE) --no-print-directory $(SIM_DIR)/replay_$$case.log || status=1; \
	done; exit $$status

# every landing: bench on the delivered RTL through the sign-off command, then the frozen flow through
# placement with its netlist proved equal to the frozen RTL
ci: tools-check ci-function ci-flow

ci-function: $(ECO_RTL_FILES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function
	$(MAKE) --no-print-directory -j$(THREADS) sim-random SIM_DIR=$(BUILD)/sim-random
	$(MAKE) --no-print-directory sim-random-negative SIM_DIR=$(BUILD)/sim-random
	$(MAKE) --no-print-directory staging-replay staging-replay-negative SIM_DIR=$(BUILD)/sim-replay
	$(MAKE) --no-print-directory -j$(THREADS) sim-directed SIM_DIR=$(BUILD)/sim-directed
	$(MAKE) --no-print-directory sim-reset-skew sim-reset-skew-negative SKEW_JOBS=$(THREADS)

ci-flow: test-cells synth global-place place
	$(MAKE) --no-print-directory equiv-layout LAYOUT_NETLIST=$(BUILD)/flow/6_global_place.v
	$(MAKE) --no-print-directory layout-check layout-check-negative flow-check-negative views-check-negative signoff-checks-negative
	$(MAKE) --no-print-directory sim-xcheck sim-xcheck-negative
	$(MAKE) --no-print-directory scan-sim scan-sim-negative SCAN_NETLIST=$(BUILD)/flow/7_place.v
	$(MAKE) --no-print-directory flow-early

# Hand-off of the ECO: views, port timing and picture from its final database, as the rules of the
# frozen flow make them from 12_finish.odb
ECO_VIEWS := $(ECO_FLOW_OUT)/views

.PHONY: eco-views eco-views-check eco-port-timing eco-routed-picture

$(ECO_VIEWS)/$(FLOW_DESIGN)_%.lib: flow/views.tcl $(ECO_FLOW_OUT)/final.odb $(VIEW_SDC) $(VIEW_LIB_tt) $(VIEW_LIB_ff)
	@mkdir -p $(ECO_VIEWS) $(ECO_LOGS) $(ECO_REPORTS)
	FLOW_INPUT=$(ECO_FLOW_OUT)/final.odb VIEW_CORNER=$* VIEW_LIB=$(VIEW_LIB_$*) VIEW_RC=$(VIEW_RC_$*) VIEW_DIR=$(ECO_VIEWS) \
	  VIEW_SDC=$(VIEW_SDC) VIEW_PORTS=$(ECO_REPORTS)/views_ports_$*.tsv \
	  $(PNR) flow/views.tcl > $(ECO_LOGS)/views_$*.log 2>&1 || \
	  { tail -n 20 $(ECO_LOGS)/views_$*.log; rm -f $@; exit 1; }
	@test -s $(ECO_VIEWS)/$(FLOW_DESIGN)_$*.spef && test -s $(ECO_REPORTS)/views_ports_$*.tsv || { rm -f $@; exit 1; }

$(ECO_VIEWS)/$(FLOW_DESIGN).lef $(ECO_VIEWS)/$(FLOW_DESIGN).v $(ECO_VIEWS)/$(FLOW_DESIGN)_supply.v: $(ECO_VIEWS)/$(FLOW_DESIGN)_tt.lib
	@test -s $@

eco-views: $(ECO_FLOW_OUT)/final.gds $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/$(FLOW_DESIGN)_$(corner).lib) \
  $(ECO_VIEWS)/$(FLOW_DESIGN).lef $(ECO_VIEWS)/$(FLOW_DESIGN).v $(ECO_VIEWS)/$(FLOW_DESIGN)_supply.v
	ln -f $(ECO_FLOW_OUT)/final.gds $(ECO_VIEWS)/$(FLOW_DESIGN).gds
	cp constraints/func.sdc $(ECO_VIEWS)/$(FLOW_DESIGN)_func.sdc
	cp constraints/shift.sdc $(ECO_VIEWS)/$(FLOW_DESIGN)_shift.sdc
	cp $(PIN_ORDER) $(ECO_VIEWS)/$(FLOW_DESIGN).pins
	@mkdir -p $(ECO_VIEWS)/cells
	cp cells/approved.txt scripts/cell_list.py $(ECO_VIEWS)/cells/
	@ls $(ECO_VIEWS)

eco-views-check: eco-views
	$(VIEW_CHECK) --sdc $(VIEW_SDC) --def $(ECO_FLOW_OUT)/final.def --lef $(ECO_VIEWS)/$(FLOW_DESIGN).lef \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(ECO_VIEWS)/$(FLOW_DESIGN)_$(corner).lib $(ECO_REPORTS)/views_ports_$(corner).tsv)

eco-port-timing: eco-views
	$(FLOW_PYTHON) scripts/port_timing.py $(foreach corner,$(VIEW_CORNERS),$(corner)=$(ECO_VIEWS)/$(FLOW_DESIGN)_$(corner).lib)

eco-routed-picture: $(ECO_FLOW_OUT)/final.odb
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) PICTURE_DEF=$(ECO_FLOW_OUT)/final.def \
	PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$(ECO_FLOW_OUT)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl
	convert $(ECO_FLOW_OUT)/routed_full.png -resize 1000x -colors 64 \
	  -set comment "made by make eco-routed-picture (scripts/layout_picture.tcl) from $(ECO_FLOW_OUT)/final.def" \
	  doc/images/layout.png
