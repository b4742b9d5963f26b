# simulations outside the sign-off command

SIM_CHECK_DIR ?= build/sim-checks
# 1 where the routed netlist must be there, as in the sign-off run
XCHECK_ROUTED ?= 0
SIM_CHECK_THREADS ?= 2
SIM_RUN = poppy sim --threads $(SIM_CHECK_THREADS) $(SIM_DEFINES) $(KIT_MODELS) -v $(SRAM_MODEL)
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
SCAN_NETLIST ?= $(ROUTED_NETLIST)
XCHECK_BENCH = tb/xcheck/mmrx_xcheck_tb.sv
SCAN_BENCH = tb/scan/mmrx_scan_tb.sv

.PHONY: sim-xcheck sim-xcheck-negative scan-sim scan-sim-negative

# A run passes only on exit 0 with the bench's pass line, so a failed build or a missing file fails it.
define sim_result
status=$$?; grep -E '^(XCHECK|SCAN|chain|core ready|checked|fab_data)' $(1) || true; \
  [ $$status -eq 0 ] && grep -qx '$(2) PASS' $(1) && ! grep -q '$(2) FAIL' $(1) \
  || { echo "$(3) failed (exit $$status), log $(1)"; exit 1; }
endef

# four-state reset from unknown registers and memories: the delivered RTL, a synthesized netlist
# (the frozen design's unless XCHECK_NETLIST names another) and the routed netlist
sim-xcheck: $(DESIGN_FILES) $(XCHECK_NETLIST)
	@mkdir -p $(SIM_CHECK_DIR)
	$(SIM_RUN) $(DESIGN_FILES) $(XCHECK_BENCH) --top mmrx_xcheck_tb > $(SIM_CHECK_DIR)/xcheck_rtl.log 2>&1; \
	  $(call sim_result,$(SIM_CHECK_DIR)/xcheck_rtl.log,XCHECK,reset check on the RTL)
	$(SIM_RUN) -nospecify $(XCHECK_NETLIST) $(XCHECK_BENCH) --top mmrx_xcheck_tb > $(SIM_CHECK_DIR)/xcheck_synth.log 2>&1; \
	  $(call sim_result,$(SIM_CHECK_DIR)/xcheck_synth.log,XCHECK,reset check on $(XCHECK_NETLIST))
	@if [ -f $(ROUTED_NETLIST) ]; then \
	  $(SIM_RUN) -nospecify $(ROUTED_NETLIST) $(XCHECK_BENCH) --top mmrx_xcheck_tb > $(SIM_CHECK_DIR)/xcheck_routed.log 2>&1; \
	  $(call sim_result,$(SIM_CHECK_DIR)/xcheck_routed.log,XCHECK,reset check on $(ROUTED_NETLIST)); \
	elif [ "$(XCHECK_ROUTED)" = 1 ]; then \
	  echo "reset check: the routed netlist $(ROUTED_NETLIST) is missing"; exit 1; \
	else \
	  echo "NOT RUN: reset check on the routed netlist, $(ROUTED_NETLIST) is missing"; \
	fi

# the read path with its output flags' reset taken out must fail the reset check
sim-xcheck-negative: $(DESIGN_FILES)
	rm -rf $(SIM_CHECK_DIR)/xcheck_bad && mkdir -p $(SIM_CHECK_DIR)/xcheck_bad/rtl
	cp $(ECO_RTL)/*.sv $(SIM_CHECK_DIR)/xcheck_bad/rtl/
	patch -d $(SIM_CHECK_DIR)/xcheck_bad -p1 < tests/cases/xcheck_no_reset.patch
	$(SIM_RUN) $(patsubst $(ECO_RTL)/%,$(SIM_CHECK_DIR)/xcheck_bad/rtl/%,$(DESIGN_FILES)) $(XCHECK_BENCH) --top mmrx_xcheck_tb \
	  > $(SIM_CHECK_DIR)/xcheck_bad.log 2>&1; \
	  status=$$?; grep -E '^XCHECK' $(SIM_CHECK_DIR)/xcheck_bad.log; \
	  [ $$status -ne 0 ] && grep -q '^XCHECK FAIL' $(SIM_CHECK_DIR)/xcheck_bad.log \
	  || { echo "reset check passed the RTL without the output reset (exit $$status)"; exit 1; }

# shift of a known stream through all nine chains
scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "scan netlist $(SCAN_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SIM_CHECK_DIR)
	flops=$$(grep -c 'sky130_fd_sc_hd__sdf' $(SCAN_NETLIST)); test $$flops -gt 0 || exit 1; \
	$(SIM_RUN) -nospecify $(SCAN_NETLIST) $(SCAN_BENCH) --top mmrx_scan_tb +flops=$$flops > $(SIM_CHECK_DIR)/scan.log 2>&1; \
	  $(call sim_result,$(SIM_CHECK_DIR)/scan.log,SCAN,scan shift)

# one chain link cut by driving a scan input from scan_en must fail the shift
scan-sim-negative:
	@test -f $(SCAN_NETLIST) || { echo "scan netlist $(SCAN_NETLIST) is missing"; exit 1; }
	@mkdir -p $(SIM_CHECK_DIR)
	sh tests/cases/scan_cut.sh $(SCAN_NETLIST) $(SIM_CHECK_DIR)/scan_cut.v
	flops=$$(grep -c 'sky130_fd_sc_hd__sdf' $(SIM_CHECK_DIR)/scan_cut.v); \
	$(SIM_RUN) -nospecify $(SIM_CHECK_DIR)/scan_cut.v $(SCAN_BENCH) --top mmrx_scan_tb +flops=$$flops > $(SIM_CHECK_DIR)/scan_cut.log 2>&1; \
	  status=$$?; grep -E '^(SCAN|chain)' $(SIM_CHECK_DIR)/scan_cut.log; \
	  [ $$status -ne 0 ] && grep -q '^SCAN FAIL' $(SIM_CHECK_DIR)/scan_cut.log \
	  || { echo "scan shift passed the netlist with a cut chain (exit $$status)"; exit 1; }

# APB handshake under reset skew: the bench on copies of the RTL with one reset branch of the APB
# slave late, one run for each case of tests/cases/reset_skew_cases.txt and each reset its row names
SKEW_DIR ?= $(SIM_CHECK_DIR)/reset_skew
SKEW_JOBS ?= 4
SKEW_RTL ?= $(ECO_RTL)
SKEW_OLD_PATCH ?= tests/cases/apb_handshake_old.patch
SKEW_BENCH = tb/mmrx_tb_pkg.sv tb/apb/mmrx_apb_tb.sv
SKEW_CASES = $(PYTHON) tests/cases/reset_skew.py --table tests/cases/reset_skew_cases.txt
# the case script takes the design files as rtl/NAME and finds them in the folder given by --rtl
SKEW_FILES = $(patsubst $(ECO_RTL)/%,rtl/%,$(DESIGN_FILES))

.PHONY: sim-reset-skew sim-reset-skew-negative skew-runs

# every case that applies to the RTL must pass
sim-reset-skew: $(DESIGN_FILES)
	rm -rf $(SKEW_DIR)/fixed && mkdir -p $(SKEW_DIR)/fixed
	$(SKEW_CASES) --rtl $(SKEW_RTL) --version fixed --out $(SKEW_DIR)/fixed $(SKEW_FILES)
	$(MAKE) --no-print-directory -j $(SKEW_JOBS) skew-runs SKEW_RUN_DIR=$(SKEW_DIR)/fixed SIM_CHECK_THREADS=1
	@test -s $(SKEW_DIR)/fixed/runs.txt || { echo "reset skew: no runs"; exit 1; }
	@failed=0; for run in $$(cat $(SKEW_DIR)/fixed/runs.txt); do \
	  log=$(SKEW_DIR)/fixed/$$run.log; \
	  if grep -qx 'exit 0' $$log && grep -qx 'SKEW PASS' $$log && ! grep -q 'SKEW FAIL' $$log; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run: $$(grep -m1 -E '^(SKEW FAIL|ERROR|poppy)' $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || { echo "reset skew: $$failed runs failed, logs in $(SKEW_DIR)/fixed"; exit 1; }

# the pre-fix handshake under the fault cases of the table must fail
sim-reset-skew-negative: $(DESIGN_FILES)
	rm -rf $(SKEW_DIR)/old && mkdir -p $(SKEW_DIR)/old
	cp -r $(SKEW_RTL) $(SKEW_DIR)/old/rtl
	@if [ -f $(SKEW_OLD_PATCH) ]; then \
	  patch -d $(SKEW_DIR)/old -p1 < $(SKEW_OLD_PATCH) || exit 1; \
	else \
	  echo "reset skew: $(SKEW_OLD_PATCH) is missing, so $(SKEW_RTL) is taken as the pre-fix RTL"; \
	fi
	$(SKEW_CASES) --rtl $(SKEW_DIR)/old/rtl --version old --out $(SKEW_DIR)/old $(SKEW_FILES)
	$(MAKE) --no-print-directory -j $(SKEW_JOBS) skew-runs SKEW_RUN_DIR=$(SKEW_DIR)/old SIM_CHECK_THREADS=1
	@test -s $(SKEW_DIR)/old/runs.txt || { echo "reset skew: no runs"; exit 1; }
	@passed=0; for run in $$(cat $(SKEW_DIR)/old/runs.txt); do \
	  log=$(SKEW_DIR)/old/$$run.log; \
	  if ! grep -qx 'exit 0' $$log && grep -q '^SKEW FAIL' $$log; then \
	    echo "failed as it must: $$run, $$(grep -m1 -E '^ERROR' $$log | sed 's/^ERROR: [^ ]* //')"; \
	  else \
	    echo "DID NOT FAIL $$run: $$(grep -m1 -E '^(SKEW|poppy)' $$log)"; passed=$$((passed + 1)); \
	  fi; \
	done; \
	[ $$passed -eq 0 ] || { echo "reset skew: $$passed fault cases did not fail, logs in $(SKEW_DIR)/old"; exit 1; }

# one run a log, CASE/RESET.log in SKEW_RUN_DIR; the result is judged by the targets above
ifneq ($(SKEW_RUN_DIR),)
skew-runs: $(addprefix $(SKEW_RUN_DIR)/,$(addsuffix .log,$(shell cat $(SKEW_RUN_DIR)/runs.txt)))

$(SKEW_RUN_DIR)/%.log:
	@$(SIM_RUN) -f $(SKEW_RUN_DIR)/$(*D)/files.f $(SKEW_BENCH) --top mmrx_apb_tb +case=$(*D) +reset=$(*F) \
	  > $@.run 2>&1; echo "exit $$?" >> $@.run; echo "$(*D) $(*F): $$(grep -m1 -E '^SKEW' $@.run)"; mv $@.run $@
endif
