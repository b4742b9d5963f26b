# simulations outside the sign-off command

SIM_CHECK_DIR ?= build/sim-checks
# 1 where the routed netlist must be there, as in the sign-off run
XCHECK_ROUTED ?= 0
SIM_CHECK_THREADS ?= 2
SIM_RUN = poppy sim --threads $(SIM_CHECK_THREADS) $(SIM_DEFINES) $(KIT_MODELS) -v $(SRAM_MODEL)
ROUTED_NETLIST ?= build/flow/final.v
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

# four-state reset from unknown registers and memories
sim-xcheck: $(SYNTH_NETLIST)
	@mkdir -p $(SIM_CHECK_DIR)
	$(SIM_RUN) $(DESIGN_FILES) $(XCHECK_BENCH) --top mmrx_xcheck_tb > $(SIM_CHECK_DIR)/xcheck_rtl.log 2>&1; \
	  $(call sim_result,$(SIM_CHECK_DIR)/xcheck_rtl.log,XCHECK,reset check on the RTL)
	$(SIM_RUN) -nospecify $(SYNTH_NETLIST) $(XCHECK_BENCH) --top mmrx_xcheck_tb > $(SIM_CHECK_DIR)/xcheck_synth.log 2>&1; \
	  $(call sim_result,$(SIM_CHECK_DIR)/xcheck_synth.log,XCHECK,reset check on the synthesized netlist)
	@if [ -f $(ROUTED_NETLIST) ]; then \
	  $(SIM_RUN) -nospecify $(ROUTED_NETLIST) $(XCHECK_BENCH) --top mmrx_xcheck_tb > $(SIM_CHECK_DIR)/xcheck_routed.log 2>&1; \
	  $(call sim_result,$(SIM_CHECK_DIR)/xcheck_routed.log,XCHECK,reset check on $(ROUTED_NETLIST)); \
	elif [ "$(XCHECK_ROUTED)" = 1 ]; then \
	  echo "reset check: the routed netlist $(ROUTED_NETLIST) is missing"; exit 1; \
	else \
	  echo "NOT RUN: reset check on the routed netlist, $(ROUTED_NETLIST) is missing"; \
	fi

# the read path with its output flags' reset taken out must fail the reset check
sim-xcheck-negative:
	rm -rf $(SIM_CHECK_DIR)/xcheck_bad && mkdir -p $(SIM_CHECK_DIR)/xcheck_bad
	cp -r rtl $(SIM_CHECK_DIR)/xcheck_bad/
	patch -d $(SIM_CHECK_DIR)/xcheck_bad -p1 < tests/cases/xcheck_no_reset.patch
	$(SIM_RUN) $(addprefix $(SIM_CHECK_DIR)/xcheck_bad/,$(DESIGN_FILES)) $(XCHECK_BENCH) --top mmrx_xcheck_tb \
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
