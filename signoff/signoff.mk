# sign-off run and the project's own checks

SIGNOFF_OUT ?= $(BUILD)/signoff/mmrx-eco
SIGNOFF_IDLE_OUT ?= $(BUILD)/signoff/mmrx-eco-idle
SIGNOFF_JOBS ?= 2
# --record renews runs/signoff.csv, which is then committed
SIGNOFF_ARGS ?=
OWN_CHECKS_OUT ?= $(BUILD)/signoff/own
# the own checks judge the ECO's results
ROUTED_NETLIST ?= $(ECO_FLOW_OUT)/final.v
ROUTED_DEF ?= $(ECO_FLOW_OUT)/final.def

.PHONY: signoff signoff-run signoff-idle-power signoff-own signoff-checks-negative clock-arrivals sram-slews

# a miss of an own check is accepted only while the pending list has a row under its key
define own_check
	@mkdir -p $(OWN_CHECKS_OUT)
	@echo "== $(1)"
	@if $(2) > $(OWN_CHECKS_OUT)/$(1).txt 2>&1; then cat $(OWN_CHECKS_OUT)/$(1).txt; \
	else cat $(OWN_CHECKS_OUT)/$(1).txt; \
	  if grep -qs "^$(1) " signoff/pending tb/pending; then echo "$(1): pending"; \
	  else echo "$(1): missed, with no pending row"; touch $(OWN_CHECKS_OUT)/missed; fi; fi
endef

# the frozen layout is rebuilt first, since the ECO starts from its routed database
signoff: gds eco-synth eco-gds
	@mkdir -p $(OWN_CHECKS_OUT)
	@rm -f $(OWN_CHECKS_OUT)/missed $(OWN_CHECKS_OUT)/command_failed
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(OWN_CHECKS_OUT)/command_failed
	$(MAKE) --no-print-directory signoff-own
	@if [ -e $(OWN_CHECKS_OUT)/command_failed ]; then echo "sign-off command failed"; exit 1; fi

# idle activity from the bench's idle test, over its quiet period, in a power run of its own
signoff-idle-power:
	-signoff run $(SIGNOFF_CONFIG) --only power -D power_test=idle -D power_from=idle_start_ns -D power_to=idle_end_ns \
	  --out $(SIGNOFF_IDLE_OUT) -j $(SIGNOFF_JOBS)

# clock arrivals at every sink, one corner a session, on the sign-off run's extracted parasitics
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_TABLES = $(foreach corner,$(CLOCK_CORNERS),$(OWN_CHECKS_OUT)/clock_$(corner).tsv)

clock-arrivals: $(CELL_LEF) $(SRAM_LEF) $(KIT_LIBS)
	@mkdir -p $(OWN_CHECKS_OUT)
	@for corner in $(CLOCK_CORNERS); do \
	  CLOCK_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" CLOCK_LIBS="$(KIT_DIR)/lib/sky130_fd_sc_hd__$$corner.lib $(KIT_SRAM_LIB)" \
	  CLOCK_DEF=$(ROUTED_DEF) CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef CLOCK_SDC=constraints/func.sdc \
	  CLOCK_CORNER=$$corner CLOCK_OUT=$(OWN_CHECKS_OUT)/clock_$$corner.tsv \
	  openroad -no_splash -exit scripts/clock_arrivals.tcl > $(OWN_CHECKS_OUT)/clock_$$corner.log 2>&1 \
	  || { tail -5 $(OWN_CHECKS_OUT)/clock_$$corner.log; rm -f $(OWN_CHECKS_OUT)/clock_$$corner.tsv; }; \
	done

# worst slew on each SRAM input pin group, one corner a session, on the sign-off run's parasitics;
# fails on a pin over the limit of the flow's copy of the SRAM view
sram-slews: $(CELL_LEF) $(SRAM_LEF) $(SRAM_LIB) $(KIT_LIBS)
	@mkdir -p $(OWN_CHECKS_OUT)
	@for corner in $(CLOCK_CORNERS); do \
	  SLEW_LEFS="$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)" SLEW_LIBS="$(KIT_DIR)/lib/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" \
	  SLEW_DEF=$(ROUTED_DEF) SLEW_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef SLEW_SDC=constraints/func.sdc \
	  SLEW_CORNER=$$corner SLEW_LIMIT=$(SRAM_INPUT_SLEW) SLEW_OUT=$(OWN_CHECKS_OUT)/sram_slew_$$corner.tsv \
	  openroad -no_splash -exit scripts/sram_pin_slews.tcl > $(OWN_CHECKS_OUT)/sram_slew_$$corner.log 2>&1 \
	  || { cat $(OWN_CHECKS_OUT)/sram_slew_$$corner.tsv; tail -3 $(OWN_CHECKS_OUT)/sram_slew_$$corner.log; exit 1; }; \
	  cat $(OWN_CHECKS_OUT)/sram_slew_$$corner.tsv; tail -1 $(OWN_CHECKS_OUT)/sram_slew_$$corner.log; \
	done

signoff-own: signoff-idle-power clock-arrivals $(CELL_LEF) $(SRAM_LEF)
	@mkdir -p $(OWN_CHECKS_OUT)
	$(call own_check,clock_tree,$(PYTHON) scripts/check_clock_tree.py $(CLOCK_TABLES))
	$(call own_check,sram_slew,$(MAKE) --no-print-directory sram-slews)
	$(call own_check,idle_power,$(PYTHON) scripts/check_idle_power.py --workload $(SIGNOFF_OUT)/report.json --idle $(SIGNOFF_IDLE_OUT)/report.json)
	$(call own_check,netlist_figures,$(PYTHON) scripts/check_netlist_figures.py --netlist $(ROUTED_NETLIST) --lef $(CELL_LEF))
	$(call own_check,cell_list,$(CELL_CHECK) $(ROUTED_NETLIST))
	$(call own_check,routed_layout,$(LAYOUT_CHECK) --def $(ROUTED_DEF))
	$(call own_check,reset_xcheck,$(MAKE) --no-print-directory sim-xcheck XCHECK_ROUTED=1 XCHECK_NETLIST=$(ECO_SYNTH_NETLIST))
	$(call own_check,areas,$(PYTHON) scripts/layout_areas.py --def $(ROUTED_DEF) --lef $(CELL_LEF) --lef $(SRAM_LEF))
	$(call own_check,scan_shift,$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ROUTED_NETLIST))
	$(call own_check,views,$(MAKE) --no-print-directory eco-views-check)
	@if [ -e $(OWN_CHECKS_OUT)/missed ]; then echo "own checks missed"; exit 1; fi

# each own check on its bad case must fail for the planted reason
signoff-checks-negative: $(CELL_LEF) $(SRAM_LEF)
	@mkdir -p $(OWN_CHECKS_OUT)/negative
	@set -e; out=$(OWN_CHECKS_OUT)/negative; \
	expect() { if "$${@:3}" > $$out/$$1.txt 2>&1; then echo "$$1 passed its bad case"; exit 1; fi; \
	  grep -q "$$2" $$out/$$1.txt || { cat $$out/$$1.txt; echo "$$1 failed, but not for: $$2"; exit 1; }; \
	  echo "$$1 rejects its bad case: $$2"; }; \
	expect clock_insertion "^FAIL  clock insertion clk ss_100C_1v60" $(PYTHON) scripts/check_clock_tree.py tests/cases/clock_tree_bad.tsv; \
	expect clock_skew "^FAIL  clock skew clk ss_100C_1v60" $(PYTHON) scripts/check_clock_tree.py tests/cases/clock_tree_bad.tsv; \
	expect clock_corner "^FAIL  input: no sinks of pclk at ff_n40C_1v95" $(PYTHON) scripts/check_clock_tree.py tests/cases/clock_tree_bad.tsv; \
	expect idle_power "^FAIL  idle_power 30.00" $(PYTHON) scripts/check_idle_power.py --workload tests/cases/idle_power_workload.json --idle tests/cases/idle_power_idle_bad.json; \
	expect idle_power_missing "^FAIL  input" $(PYTHON) scripts/check_idle_power.py --workload tests/cases/idle_power_workload.json --idle tests/cases/idle_power_no_figure.json; \
	expect clock_gating "^FAIL  clock_gating 50.00" $(PYTHON) scripts/check_netlist_figures.py --netlist tests/cases/netlist_figures_bad.v --lef $(CELL_LEF); \
	expect hold_buffers "^FAIL  hold_buffers" $(PYTHON) scripts/check_netlist_figures.py --netlist tests/cases/netlist_figures_bad.v --lef $(CELL_LEF); \
	expect cell_list "u_adder (sky130_fd_sc_hd__fa_1): not an approved cell" $(CELL_CHECK) tests/cases/cells_banned.v; \
	expect routed_layout "^FAIL  utilization" $(LAYOUT_CHECK) --def tests/cases/layout_bad.def
