ECO_REPORTS := $(ECO_FLOW_OUT)/reports
ECO_LOGS := $(ECO_FLOW_OUT)/logs
ECO_PATCH := $(ECO_FLOW_OUT)/eco_patch.tcl
ECO_PREFIX := eco

# every register and clock gate enable of the APB slave takes its cone from the delivered netlist.
# the register file reads the request through a net of the frozen netlist that also feeds its
# req_done register, so that net is redriven with the request's new function.
ECO_REGISTERS := ^u_apb\.
ECO_REDRIVES := u_regs.req_done$$_DFF_PN0_/D

.PHONY: eco-layout eco-gds

# stage NAME of the ECO from database INPUT by SCRIPT, with settings ENV
define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	@start=$$(date +%s); \
	FLOW_INPUT=$(2) FLOW_OUTPUT=$(ECO_FLOW_OUT)/$(1).odb.tmp FLOW_DIR=$(ECO_FLOW_OUT) FLOW_REPORTS=$(ECO_REPORTS) $(4) \
	  $(PNR) $(3) > $(ECO_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO_LOGS)/times.txt; \
	tail -n 5 $(ECO_LOGS)/$(1).log; \
	if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(ECO_LOGS)/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ ! -s $(ECO_FLOW_OUT)/$(1).odb.tmp ]; then \
	  echo "$(1): failed, see $(ECO_LOGS)/$(1).log"; exit 1; fi
	@mv $(ECO_FLOW_OUT)/$(1).odb.tmp $(ECO_FLOW_OUT)/$(1).odb
endef

$(ECO_PATCH): eco/logic_patch.py $(ECO_SYNTH_DIR)/mmrx.v $(FLOW_OUT)/12_finish.odb
	@mkdir -p $(ECO_REPORTS)
	$(PYTHON) eco/logic_patch.py --delivered $(ECO_SYNTH_DIR)/mmrx.v --frozen $(FLOW_OUT)/final.v \
	  --registers '$(ECO_REGISTERS)' --redrive $(foreach pin,$(ECO_REDRIVES),'$(pin)') --sync-first '$(SYNC_FIRST_STAGE)' --prefix $(ECO_PREFIX) \
	  --out $@.tmp > $(ECO_REPORTS)/eco_patch.txt || { cat $(ECO_REPORTS)/eco_patch.txt; exit 1; }
	@cat $(ECO_REPORTS)/eco_patch.txt
	@mv $@.tmp $@

# the logic patch on the routed database ahead of its fill, routed again where it touched
$(ECO_FLOW_OUT)/eco_logic.odb: eco/logic.tcl $(ECO_PATCH) $(FLOW_OUT)/11_eco.odb flow/supply.tcl $(ROUTE_REPAIR_HOOK) $(FLOW_COMMON)
	$(call eco_stage,eco_logic,$(FLOW_OUT)/11_eco.odb,eco/logic.tcl,$(FAST) ECO_PATCH=$(ECO_PATCH) ECO_PREFIX=$(ECO_PREFIX))

# then the frozen flow's own last stages: hold in shift mode, diodes, fill and the final netlist
$(ECO_FLOW_OUT)/11_shift_hold.odb: flow/11_shift_hold.tcl $(SHIFT_SDC) $(SHIFT_REPAIR_HOOK) $(ECO_FLOW_OUT)/eco_logic.odb $(FLOW_COMMON)
	$(call eco_stage,11_shift_hold,$(ECO_FLOW_OUT)/eco_logic.odb,flow/11_shift_hold.tcl,$(FAST) FLOW_SDC=$(SHIFT_SDC) FLOW_SCAN_SDC=)

$(ECO_FLOW_OUT)/11_eco.odb: flow/11_eco.tcl flow/antenna_nets.tcl flow/antenna_pins.tcl flow/eco_place.tcl $(ECO_FLOW_OUT)/11_shift_hold.odb $(FLOW_COMMON)
	ANTENNA_DEF=$(ECO_FLOW_OUT)/11_shift_hold.def ANTENNA_LIST=$(ECO_REPORTS)/11_antenna_pins.txt \
	  $(ANTENNA_CHECK) > $(ECO_LOGS)/11_antenna_pins.log 2>&1 || { tail -5 $(ECO_LOGS)/11_antenna_pins.log; exit 1; }
	@tail -1 $(ECO_LOGS)/11_antenna_pins.log
	$(call eco_stage,11_eco,$(ECO_FLOW_OUT)/11_shift_hold.odb,flow/11_eco.tcl,$(FAST) ANTENNA_LIST=$(ECO_REPORTS)/11_antenna_pins.txt)
	ANTENNA_DEF=$(ECO_FLOW_OUT)/11_eco.def ANTENNA_LIST=$(ECO_REPORTS)/11_eco_antenna_pins.txt \
	  $(ANTENNA_CHECK) > $(ECO_LOGS)/11_eco_antenna_pins.log 2>&1 || { tail -5 $(ECO_LOGS)/11_eco_antenna_pins.log; exit 1; }
	@tail -1 $(ECO_LOGS)/11_eco_antenna_pins.log

$(ECO_FLOW_OUT)/final.odb: flow/12_finish.tcl $(ECO_FLOW_OUT)/11_eco.odb $(FLOW_COMMON)
	$(call eco_stage,final,$(ECO_FLOW_OUT)/11_eco.odb,flow/12_finish.tcl,$(FAST))

$(ECO_FLOW_OUT)/final.gds: flow/gds.py $(ECO_FLOW_OUT)/final.odb
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW_OUT)/final.def --tech $(GDS_TECH) --top $(FLOW_DESIGN) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@.tmp
	mv $@.tmp $@

eco-layout: $(ECO_FLOW_OUT)/final.odb

eco-gds: $(ECO_FLOW_OUT)/final.gds
