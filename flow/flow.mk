include flow/config.mk
-include tools/layout.mk

FLOW_OUT ?= build/flow
FLOW_REPORTS := $(FLOW_OUT)/reports
FLOW_LOGS := $(FLOW_OUT)/logs
PNR ?= openroad -no_splash -threads $(FLOW_THREADS) -exit
FLOW_PYTHON ?= python3
CTS_EXTRA_ARGS ?=
DETAIL_ROUTE_ARGS ?=

export FLOW_DESIGN FLOW_NETLIST FLOW_SDC FLOW_SCAN_SDC PLATFORM_DIR TECH_LEF CELL_LEF CELL_LIST LIB_SLOW
export SRAM_MASTER SRAM_LIB SRAM_LEF
export CORE_UTILIZATION CORE_ASPECT CELL_GROWTH DIE_MARGIN TAP_MASTER TAP_DISTANCE SITE
export MACRO_GRID MACRO_TOP_OFFSET MACRO_PITCH_STEPS MACRO_COLUMN_GAP MACRO_SOUTH_MARGIN
export MACRO_HALO ROW_MIN_WIDTH CHANNEL_MOUTH EAST_UNITS REGION_MARGIN POLICER_MACRO_EAST_MARGIN PCLK_STRIP_WIDTH PCLK_STRIP_CLEARANCE
export PIN_ORDER PIN_LAYER_SOUTH PIN_LAYER_SIDE FABRIC_PIN_CENTER
export POWER_NET GROUND_NET RAIL_WIDTH STRAP_WIDTH STRAP4_PITCH STRAP5_PITCH MACRO_GRID_HALO
export DRIVER_REACH SCAN_CHAINS_CLK SCAN_CHAINS_PCLK SCAN_BAND SCAN_FANOUT SCAN_BUFFER SCAN_BRANCH_SPAN SCAN_BRANCH_FANOUT SYNC_FIRST_STAGE
export PLACE_DENSITY PLACE_PAD SETUP_MARGIN SETUP_TARGET
export MACRO_CLOCK_BUFFER MACRO_CLOCK_SPACING MACRO_CLOCK_TRIALS MACRO_CLOCK_HOP_DELAY MACRO_CLOCK_LEAD MACRO_CLOCK_TOLERANCE MACRO_CLOCK_STAGES
export COLLAPSE_REACH GATE_SPAN GATE_CELL LEAF_GATE_WIRE LEAF_GATE_FANOUT UNIT_GATE_WIRE UNIT_GATE_FANOUT PAD_WIRE PAD_FANOUT PAD_BUFFER TREE_BUFFER TREE_WIRE TREE_FANOUT BALANCE_ROUNDS BALANCE_STEP BALANCE_BUFFER CTS_EXTRA_ARGS CTS_MAX_SLEW CTS_BUFFER_DISTANCE CTS_BUFFERS CTS_ROOT_BUFFER CTS_SINK_CLUSTER CTS_MAX_SKEW INSERTION_BUDGET SKEW_BUDGET
export SIGNAL_LAYERS CLOCK_LAYERS
export TRUNK_NDR_LEVELS HOLD_MARGIN HOLD_BUFFER_PERCENT
export ROUTE_ADJUST_MET1 ROUTE_ADJUST_MET2 ROUTE_ADJUST_MET3 ROUTE_ADJUST_MET4 ROUTE_ITERATIONS
export DIODE_MASTER ANTENNA_MARGIN DIODE_RATIO_STEP ECO_ROUNDS ROUTE_ANTENNA_REPAIR DETAIL_ROUTE_ARGS ROUTE_TIME_LIMIT FILL_MASTERS PORT_BUFFER
export SHIFT_HOLD_MARGIN SHIFT_REPAIR_HOOK ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN ROUTED_SLEW_RC ROUTED_SLEW_MARGIN ROUTE_REPAIR_HOOK CLOCK_RC
export FLOW_REPORTS
export FLOW_DIR := $(FLOW_OUT)
export FLOW_SCRIPTS := $(CURDIR)/flow

FLOW_COMMON := flow/load.tcl flow/config.mk flow/clock.mk $(CELL_LIST) $(LIB_SLOW) $(SRAM_LIB) $(FLOW_SDC) $(FLOW_SCAN_SDC)

# stage NAME from the database of stage INPUT, with settings ENV, stopped by a constraint that matches nothing
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	@start=$$(date +%s); \
	$(if $(2),FLOW_INPUT=$(FLOW_OUT)/$(2).odb) $(3) FLOW_OUTPUT=$(FLOW_OUT)/$(1).odb.tmp \
	  $(PNR) flow/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt; \
	tail -n 5 $(FLOW_LOGS)/$(1).log; \
	if grep -E '^\[WARNING STA-[0-9]+\].* not found' $(FLOW_LOGS)/$(1).log; then \
	  echo "$(1): a constraint matches nothing"; exit 1; fi; \
	if [ $$status -ne 0 ] || [ ! -s $(FLOW_OUT)/$(1).odb.tmp ]; then \
	  echo "$(1): failed, see $(FLOW_LOGS)/$(1).log"; exit 1; fi
	@mv $(FLOW_OUT)/$(1).odb.tmp $(FLOW_OUT)/$(1).odb
endef

.PHONY: views views-check views-check-negative port-timing floorplan global-place place place-def cts cts-trial cts-repair global-route route eco finish gds layout-check layout-check-negative layout-picture routed-picture flow-early flow-check-negative flow-clean

# the restricted views come with the cell list
$(LIB_SLOW) $(SRAM_LIB_SOURCE) $(CELL_LEF_SOURCE): $(CELL_LIST) ;

$(CELL_LEF): $(CELL_LEF_SOURCE)
	@mkdir -p $(dir $@)
	cp $< $@

$(SRAM_LIB): $(SRAM_LIB_SOURCE) flow/config.mk
	@mkdir -p $(dir $@)
	sed -E '/^ *direction *: *input *; *$$/a\        max_transition : $(SRAM_INPUT_SLEW) ;' $< > $@
	@limits=$$(grep -c 'max_transition : $(SRAM_INPUT_SLEW) ;' $@); inputs=$$(grep -cE '^ *direction *: *input *; *$$' $<); \
	  if [ $$inputs -eq 0 ] || [ $$limits -ne $$inputs ]; then echo "$@: $$limits limits for $$inputs input pin groups"; rm -f $@; exit 1; fi

$(SRAM_LEF): $(SRAM_LEF_SOURCE) flow/config.mk
	@mkdir -p $(dir $@)
	sed -E '/^ *DIRECTION INPUT *;/a\      ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;' $< > $@

$(FLOW_OUT)/1_floorplan.odb: flow/1_floorplan.tcl $(FLOW_NETLIST) $(SRAM_LEF) $(CELL_LEF) $(FLOW_COMMON)
	$(call run_stage,1_floorplan,)

$(FLOW_OUT)/2_macros.odb: flow/2_macros.tcl $(FLOW_OUT)/1_floorplan.odb $(FLOW_COMMON)
	$(call run_stage,2_macros,1_floorplan)

$(FLOW_OUT)/3_pins.odb: flow/3_pins.tcl $(PIN_ORDER) $(FLOW_OUT)/2_macros.odb $(FLOW_COMMON)
	$(call run_stage,3_pins,2_macros)

$(FLOW_OUT)/4_grid.odb: flow/4_grid.tcl $(FLOW_OUT)/3_pins.odb $(FLOW_COMMON)
	$(call run_stage,4_grid,3_pins)

$(FLOW_OUT)/5_drivers.odb: flow/5_drivers.tcl $(FLOW_OUT)/4_grid.odb $(FLOW_COMMON)
	$(call run_stage,5_drivers,4_grid)

$(FLOW_OUT)/6_global_place.odb: flow/6_global_place.tcl flow/scan.tcl flow/endpoints.tcl $(FLOW_OUT)/5_drivers.odb $(FLOW_COMMON)
	$(call run_stage,6_global_place,5_drivers)

$(FLOW_OUT)/7_place.odb: flow/7_place.tcl flow/clock.tcl flow/endpoints.tcl $(FLOW_OUT)/6_global_place.odb $(FLOW_COMMON)
	$(call run_stage,7_place,6_global_place)

$(FLOW_OUT)/8_cts.odb: flow/8_cts.tcl flow/clock.tcl $(FLOW_OUT)/7_place.odb $(FLOW_COMMON)
	$(call run_stage,8_cts,7_place)

# stages after the tree time the typical and fast corners too
FAST := LIB_FAST=$(LIB_FAST_VIEW) LIB_TYPICAL=$(LIB_TYPICAL_VIEW)

$(FLOW_OUT)/9_cts_repair.odb: flow/9_cts_repair.tcl flow/scan.tcl flow/endpoints.tcl $(FLOW_OUT)/8_cts.odb $(FLOW_COMMON) $(LIB_FAST_VIEW) $(LIB_TYPICAL_VIEW)
	$(call run_stage,9_cts_repair,8_cts,$(FAST))

$(FLOW_OUT)/10_global_route.odb: flow/10_global_route.tcl $(FLOW_OUT)/9_cts_repair.odb $(FLOW_COMMON)
	$(call run_stage,10_global_route,9_cts_repair,$(FAST))
	@$(FLOW_PYTHON) flow/route_gate.py --log $(FLOW_LOGS)/10_global_route.log \
	  --slack $(FLOW_REPORTS)/10_global_route_slack.txt --setup-limit $(ROUTE_SETUP_LIMIT) --overflow-limit $(ROUTE_OVERFLOW_LIMIT) \
	  > $(FLOW_REPORTS)/10_route_gate.txt; status=$$?; cat $(FLOW_REPORTS)/10_route_gate.txt; \
	  if [ $$status -ne 0 ]; then mv $@ $(FLOW_OUT)/10_global_route.held.odb; exit 1; fi

$(FLOW_OUT)/11_detail_route.odb: flow/11_detail_route.tcl flow/clock.tcl flow/scan.tcl flow/eco_place.tcl $(ROUTE_REPAIR_HOOK) $(FLOW_OUT)/10_global_route.odb $(FLOW_COMMON)
	$(call run_stage,11_detail_route,10_global_route,$(FAST))

# hold in scan shift mode on the routed design, under sign-off's own shift constraints
$(FLOW_OUT)/11_shift_hold.odb: flow/11_shift_hold.tcl $(SHIFT_SDC) $(SHIFT_REPAIR_HOOK) $(FLOW_OUT)/11_detail_route.odb $(FLOW_COMMON)
	$(call run_stage,11_shift_hold,11_detail_route,$(FAST) FLOW_SDC=$(SHIFT_SDC) FLOW_SCAN_SDC=)

# the open checker lists the pins over an antenna ratio, which the router's own check passes,
# and the ECO puts a diode beside each and routes them on the routed database
ANTENNA_CHECK = TECH_LEF=$(TECH_LEF) ANTENNA_CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
  openroad -no_splash -exit flow/antenna_nets.tcl

$(FLOW_OUT)/11_eco.odb: flow/11_eco.tcl flow/antenna_nets.tcl flow/antenna_pins.tcl flow/eco_place.tcl $(FLOW_OUT)/11_shift_hold.odb $(FLOW_COMMON)
	ANTENNA_DEF=$(FLOW_OUT)/11_shift_hold.def ANTENNA_LIST=$(FLOW_REPORTS)/11_antenna_pins.txt \
	  $(ANTENNA_CHECK) > $(FLOW_LOGS)/11_antenna_pins.log 2>&1 || { tail -5 $(FLOW_LOGS)/11_antenna_pins.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/11_antenna_pins.log
	$(call run_stage,11_eco,11_shift_hold,$(FAST) ANTENNA_LIST=$(FLOW_REPORTS)/11_antenna_pins.txt)
	ANTENNA_DEF=$(FLOW_OUT)/11_eco.def ANTENNA_LIST=$(FLOW_REPORTS)/11_eco_antenna_pins.txt \
	  $(ANTENNA_CHECK) > $(FLOW_LOGS)/11_eco_antenna_pins.log 2>&1 || { tail -5 $(FLOW_LOGS)/11_eco_antenna_pins.log; exit 1; }
	@tail -1 $(FLOW_LOGS)/11_eco_antenna_pins.log

$(FLOW_OUT)/12_finish.odb: flow/12_finish.tcl $(FLOW_OUT)/11_eco.odb $(FLOW_COMMON)
	$(call run_stage,12_finish,11_eco,$(FAST))

$(FLOW_OUT)/final.gds: flow/gds.py $(FLOW_OUT)/12_finish.odb
	$(PYTHON_EXE) flow/gds.py --def $(FLOW_OUT)/final.def --tech $(GDS_TECH) --top $(FLOW_DESIGN) \
	  --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) --gds $(CELL_GDS) --gds $(SRAM_GDS) --out $@.tmp
	mv $@.tmp $@

# hand-off views of the routed design, each corner in a session of its own
VIEWS := $(FLOW_OUT)/views
VIEW_LIB_ss := $(LIB_SLOW)
VIEW_LIB_tt := $(LIB_TYPICAL_VIEW)
VIEW_LIB_ff := $(LIB_FAST_VIEW)
VIEW_SDC := $(FLOW_OUT)/views_timing.sdc
VIEW_CORNERS := ss tt ff

# the timing views leave out the port drivers, which name the slow library and which the chip
# counts itself, and leave scan_en and test_mode free, so that the test ports carry arcs as well
$(VIEW_SDC): $(FLOW_SDC)
	@mkdir -p $(dir $@)
	sed -e '/set_driving_cell/d' -e '/set_case_analysis .*scan_en/d' -e '/set_case_analysis .*test_mode/d' $< > $@

$(VIEWS)/$(FLOW_DESIGN)_%.lib: flow/views.tcl $(FLOW_OUT)/12_finish.odb $(VIEW_SDC) $(VIEW_LIB_tt) $(VIEW_LIB_ff)
	@mkdir -p $(VIEWS) $(FLOW_LOGS) $(FLOW_REPORTS)
	FLOW_INPUT=$(FLOW_OUT)/12_finish.odb VIEW_CORNER=$* VIEW_LIB=$(VIEW_LIB_$*) VIEW_RC=$(VIEW_RC_$*) VIEW_DIR=$(VIEWS) \
	  VIEW_SDC=$(VIEW_SDC) VIEW_PORTS=$(FLOW_REPORTS)/views_ports_$*.tsv \
	  $(PNR) flow/views.tcl > $(FLOW_LOGS)/views_$*.log 2>&1 || \
	  { tail -n 20 $(FLOW_LOGS)/views_$*.log; rm -f $@; exit 1; }
	@test -s $(VIEWS)/$(FLOW_DESIGN)_$*.spef && test -s $(FLOW_REPORTS)/views_ports_$*.tsv || { rm -f $@; exit 1; }

# abstract and netlists come with the typical corner
$(VIEWS)/$(FLOW_DESIGN).lef $(VIEWS)/$(FLOW_DESIGN).v $(VIEWS)/$(FLOW_DESIGN)_supply.v: $(VIEWS)/$(FLOW_DESIGN)_tt.lib
	@test -s $@

views: $(FLOW_OUT)/final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(FLOW_DESIGN)_$(corner).lib) \
  $(VIEWS)/$(FLOW_DESIGN).lef $(VIEWS)/$(FLOW_DESIGN).v $(VIEWS)/$(FLOW_DESIGN)_supply.v
	ln -f $(FLOW_OUT)/final.gds $(VIEWS)/$(FLOW_DESIGN).gds
	cp constraints/func.sdc $(VIEWS)/$(FLOW_DESIGN)_func.sdc
	cp constraints/shift.sdc $(VIEWS)/$(FLOW_DESIGN)_shift.sdc
	cp $(PIN_ORDER) $(VIEWS)/$(FLOW_DESIGN).pins
	@mkdir -p $(VIEWS)/cells
	cp cells/approved.txt scripts/cell_list.py $(VIEWS)/cells/
	@ls $(VIEWS)

# the views read back: pins against the routed DEF and the pin order, arcs on every port, and
# the port timing of each corner's model against the block's own
VIEW_CHECK = $(FLOW_PYTHON) scripts/check_views.py --pins $(PIN_ORDER)

views-check: views
	$(VIEW_CHECK) --sdc $(VIEW_SDC) --def $(FLOW_OUT)/final.def --lef $(VIEWS)/$(FLOW_DESIGN).lef \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS)/$(FLOW_DESIGN)_$(corner).lib $(FLOW_REPORTS)/views_ports_$(corner).tsv)

# passes only when the check rejects the bad case, for the reasons planted in it
VIEW_BAD := tests/cases/views_bad

# rows of the port timing table in the integration notes
port-timing: views
	$(FLOW_PYTHON) scripts/port_timing.py $(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEWS)/$(FLOW_DESIGN)_$(corner).lib)

views-check-negative:
	@mkdir -p $(FLOW_OUT)
	@if $(FLOW_PYTHON) scripts/port_timing.py ss=$(VIEW_BAD)/mmrx_ss.lib > $(FLOW_OUT)/port_timing_bad.txt; then \
	  echo "the port timing table took bad views"; exit 1; fi
	@grep -q "^FAIL  .*no setup_rising arc for group fab_ready setup" $(FLOW_OUT)/port_timing_bad.txt || \
	  { cat $(FLOW_OUT)/port_timing_bad.txt; echo "the port timing table failed for another reason"; exit 1; }
	@if $(FLOW_PYTHON) scripts/check_views.py --pins $(VIEW_BAD)/pins.order --sdc $(FLOW_SDC) --def $(VIEW_BAD)/mmrx.def \
	  --lef $(VIEW_BAD)/mmrx.lef --corner ss $(VIEW_BAD)/mmrx_ss.lib $(VIEW_BAD)/ports_ss.tsv > $(FLOW_OUT)/views_bad.txt; then \
	  echo "the views check passed bad views"; exit 1; fi
	@for reason in "supply pins: VGND" "pin sides: rx0_sop on east met3" "pin sides: fab_valid on east, the pin order" \
	  "obstructions: met5" "arcs: rx0_sop" "port timing: rx0_valid setup"; do \
	  grep -q "^FAIL  $$reason" $(FLOW_OUT)/views_bad.txt || { cat $(FLOW_OUT)/views_bad.txt; echo "the views check missed: $$reason"; exit 1; }; done
	@if grep -q "^FAIL .*\(apb_paddr\|fab_valid \(max\|min\)\|rx0_valid hold\)" $(FLOW_OUT)/views_bad.txt; then \
	  cat $(FLOW_OUT)/views_bad.txt; echo "the views check failed a sound part of the bad case"; exit 1; fi
	@echo "the views check rejects $(VIEW_BAD)"

floorplan: $(FLOW_OUT)/5_drivers.odb

global-place: $(FLOW_OUT)/6_global_place.odb

place: $(FLOW_OUT)/7_place.odb

cts cts-trial: $(FLOW_OUT)/8_cts.odb

cts-repair: $(FLOW_OUT)/9_cts_repair.odb

global-route: $(FLOW_OUT)/10_global_route.odb

route: $(FLOW_OUT)/11_detail_route.odb

eco: $(FLOW_OUT)/11_eco.odb

finish: $(FLOW_OUT)/12_finish.odb

gds: $(FLOW_OUT)/final.gds

flow-clean:
	rm -rf $(FLOW_OUT)/*.odb $(FLOW_OUT)/*.def $(FLOW_OUT)/*.gds $(FLOW_LOGS) $(FLOW_REPORTS)

# floorplan and scan targets on the placed design
LAYOUT_DEF ?= $(FLOW_OUT)/7_place.def
LAYOUT_CHECK = $(FLOW_PYTHON) scripts/check_layout.py --settings flow/config.mk --pins $(PIN_ORDER) \
  --lef $(CELL_LEF) --lef $(SRAM_LEF)

place-def: $(FLOW_OUT)/7_place.odb

layout-check: $(FLOW_OUT)/7_place.odb
	$(LAYOUT_CHECK) --def $(LAYOUT_DEF)

# passes only when the check rejects the bad case, for the reasons planted in it
layout-check-negative: $(CELL_LEF) $(SRAM_LEF)
	@if $(LAYOUT_CHECK) --def tests/cases/layout_bad.def > $(FLOW_OUT)/layout_bad.txt; then \
	  echo "the layout check passed a bad layout"; exit 1; fi
	@for reason in orientation "pin sides" keep-out "macro grid" layers utilization; do \
	  grep -q "^FAIL  $$reason" $(FLOW_OUT)/layout_bad.txt || { echo "the layout check missed: $$reason"; exit 1; }; done
	@echo "the layout check rejects tests/cases/layout_bad.def"

# placement picture for the documents
PICTURE_WIDTH ?= 2400
layout-picture: $(FLOW_OUT)/7_place.odb
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) PICTURE_DEF=$(FLOW_OUT)/7_place.def \
	PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$(FLOW_OUT)/placement_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl
	convert $(FLOW_OUT)/placement_full.png -resize 1000x -colors 64 \
	  -set comment "made by make layout-picture (scripts/layout_picture.tcl) from $(FLOW_OUT)/7_place.def" \
	  doc/images/placement.png

# the routed design, with its wiring, for the README
routed-picture: $(FLOW_OUT)/12_finish.odb
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) PICTURE_DEF=$(FLOW_OUT)/final.def \
	PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_FILE=$(FLOW_OUT)/routed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl
	convert $(FLOW_OUT)/routed_full.png -resize 1000x -colors 64 \
	  -set comment "made by make routed-picture (scripts/layout_picture.tcl) from $(FLOW_OUT)/final.def" \
	  doc/images/layout.png

# constraints and taps of the placed design
flow-early: $(FLOW_OUT)/7_place.odb
	signoff run signoff/mmrx.toml --early $(FLOW_OUT)/7_place.def --out $(FLOW_OUT)/early -j $(FLOW_THREADS)

# passes only when the floorplan stage stops on a constraint that matches nothing
flow-check-negative: $(CELL_LEF) $(SRAM_LEF)
	@if $(MAKE) --no-print-directory -f flow/flow.mk FLOW_OUT=$(FLOW_OUT)/negative FLOW_SDC=tests/cases/unmatched.sdc \
	  $(FLOW_OUT)/negative/1_floorplan.odb > $(FLOW_OUT)/negative.log 2>&1; then \
	  echo "the floorplan stage accepted a constraint that matches nothing"; exit 1; fi
	@grep -q "a constraint matches nothing" $(FLOW_OUT)/negative.log || { cat $(FLOW_OUT)/negative.log; exit 1; }
	@echo "the floorplan stage stops on tests/cases/unmatched.sdc"
