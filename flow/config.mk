# inputs
FLOW_DESIGN ?= mmrx
FLOW_NETLIST ?= build/synth/mmrx.v
FLOW_SDC ?= constraints/func.sdc
FLOW_SCAN_SDC ?= flow/scan_ports.sdc
FLOW_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
TECH_LEF ?= $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF_SOURCE ?= build/kit/lef/sky130_fd_sc_hd.lef
# the database writer refuses a library named as the full kit that holds fewer cells, so
# the restricted LEF is read from a run-time copy under a name of its own
CELL_LEF ?= build/flow/kit/restricted_hd.lef
CELL_LIST ?= build/kit/cells.txt
LIB_SLOW ?= build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST_VIEW ?= build/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL_VIEW ?= build/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_MASTER = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIB_SOURCE = build/kit/lib/$(SRAM_MASTER)_TT_1p8V_25C.lib
# run-time copy with a max transition on every input pin, since the constraints can set one only
# on the design, ports or clocks. a clkinv_8 within 20 um of an address or mask pin gives at most
# 0.234 ns at ss from an input at the 1.5 ns design limit.
SRAM_LIB ?= build/flow/macro/$(SRAM_MASTER)_TT_1p8V_25C.lib
SRAM_INPUT_SLEW = 0.25
SRAM_LEF_SOURCE = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_MASTER).lef
# run-time copy with a gate area on every input pin, so that the router protects them
SRAM_LEF ?= build/flow/macro/$(SRAM_MASTER).lef
SRAM_ANTENNA_GATE_AREA = 0.06

# floorplan
# core = (cell area x (1 + growth) + macro area x (1 - tap share)) / (utilization - tap share).
# the cell area is that of the scan netlist (every flop at its scan twin's size).
# growth of 10% covers the clock tree, repair and hold buffers.
# a tap (0.46 um wide) every 28 um of each row is a tap share of 0.46 / 28 = 1.6% of the rows.
# ten macros of 683.10 x 416.54 um are 2.845 mm2.
CORE_UTILIZATION = 0.46
# the placed design may sit up to 2 points off the target, because the tree adds about 0.2 points
# after placement, hold buffers (at most 8% of the cell area) up to 0.7, and the grid snaps the outline
UTILIZATION_TOLERANCE = 0.02
CORE_ASPECT = 1.6
CELL_GROWTH = 0.10
DIE_MARGIN = 20
TAP_MASTER = sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE = 14
SITE = unithd

# macros
# macro tops sit 0.8 um above a multiple of 6.9 um, which routed on sky130.
# a macro pitch of 74 x 6.9 = 510.6 um leaves channels of 94.06 um.
MACRO_GRID = 6.9
MACRO_TOP_OFFSET = 0.8
MACRO_PITCH_STEPS = 74
MACRO_COLUMN_GAP = 70
MACRO_SOUTH_MARGIN = 40
MACRO_HALO = 5
ROW_MIN_WIDTH = 14
CHANNEL_MOUTH = 40
# the policer macros sit 40 um from the east edge of the core, which keeps rows for the drivers of
# their east address pins and leaves the channel to the B column 1.8 times as wide as with them
# centred, where global routing overflowed
POLICER_MACRO_EAST_MARGIN = 40
# no region for the read side units: their registers held in the north-east overflowed global
# routing on 13% of the die, against 1% with the placer alone
EAST_UNITS =
REGION_MARGIN = 20
# pclk's gates and registers: the strip east of the pclk pin, and its clearance below the macros
PCLK_STRIP_WIDTH = 1200
PCLK_STRIP_CLEARANCE = 10

# pins
PIN_ORDER = flow/pins.order
PIN_LAYER_SOUTH = met2
PIN_LAYER_SIDE = met3
FABRIC_PIN_CENTER = 0.62

# power grid
POWER_NET = VPWR
GROUND_NET = VGND
RAIL_WIDTH = 0.48
STRAP_WIDTH = 1.6
STRAP4_PITCH = 55.2
STRAP5_PITCH = 55.2
MACRO_GRID_HALO = 2

# sram pin drivers
DRIVER_REACH = 20

# scan
SCAN_CHAINS_CLK = 8
SCAN_CHAINS_PCLK = 1
SCAN_BAND = 20
SCAN_FANOUT = 40
SCAN_BUFFER = sky130_fd_sc_hd__buf_4
# a scan_en branch wider than this after the clock gate copies is split into groups of this size
SCAN_BRANCH_SPAN = 600
SCAN_BRANCH_FANOUT = 8
SYNC_FIRST_STAGE = (sync|reset)[a-z_]*[./]first([$$].*)?$$

# placement
PLACE_DENSITY = 0.60
PLACE_PAD = 1

# timing repair
SETUP_MARGIN = 0.0
SETUP_TARGET = -0.64

# clock tree
include flow/clock.mk

# routing layers
SIGNAL_LAYERS = met1-met4
CLOCK_LAYERS = met3-met4

# repair after the tree
PORT_BUFFER = sky130_fd_sc_hd__buf_2
# a hold margin of 0.15 ns at the fast corner held hold through routing on large sky130 blocks.
# hold buffers must stay under 8% of the cell area, and repair stops at that share.
HOLD_MARGIN = 0.15
HOLD_BUFFER_PERCENT = 8

# global routing
# capacity cuts of 0.2, 0.05, 0 and 0 on met1 to met4. the design fills about 18% of each layer, and
# the larger cuts of 0.45, 0.35, 0.1 and 0.1 left a few hundred gcells one or two tracks over around
# the macro pin drivers, where the router then found room on every earlier routed run. once antenna
# repair placed repeaters, a met2 cut of 0.15 left one vertical gcell edge one track over, and once
# the scan_en branches were split, a cut of 0.1 left one such edge in the tracker's area. once every
# SRAM input pin was held to 0.25 ns, the repair buffers at the west edge of the A column left two
# horizontal met1 edges one track over at a cut of 0.2, with free tracks on both. with the write
# path's age order, one horizontal edge was one track over at a cut of 0.15 in the channel between the
# A1 and A2 macros, 20 to 80 um west of the A column's east edge, where repeater chains of the long
# east-west nets to the B column and the policer turn into the channel between the columns; a cut
# of 0.1 gives each horizontal gcell edge about one met1 track more.
ROUTE_ADJUST_MET1 = 0.10
ROUTE_ADJUST_MET2 = 0.05
ROUTE_ADJUST_MET3 = 0.0
ROUTE_ADJUST_MET4 = 0.0
ROUTE_ITERATIONS = 100
# detailed routing starts only with no overflow and setup within this slack
ROUTE_SETUP_LIMIT = -0.5
ROUTE_OVERFLOW_LIMIT = 0
DIODE_MASTER = sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN = 30
# a diode_2 has 0.4347 um2 of diffusion, and above 0.0225 um2 the technology LEF lets the side-area
# ratio of met1 to met4 grow by 400 for each um2, so each diode allows 173.9 more
DIODE_RATIO_STEP = 173.9
ECO_ROUNDS = 3

# detailed routing and finishing
ROUTE_TIME_LIMIT = 3600
# 0 leaves the antenna violations of detailed routing to the ECO stage, in trials of that stage
ROUTE_ANTENNA_REPAIR ?= 1
# setup margin on extracted wires: the flow's extraction read the worst path 0.17 ns better than
# sign-off on the first routed design
ROUTED_SETUP_MARGIN = 0.25
ROUTED_HOLD_MARGIN = 0.05
# shift-mode hold after routing, judged under sign-off's shift constraints, with the functional
# repair's margin. On the layout of commit fb984e9 without this repair, the worst shift-mode hold
# was the chain head scan_in[2] to g_link[7].u_stage.side_data[5]: 0.050 ns in the flow and
# 0.0499 ns at ff in sign-off (tt 0.078, ss 0.178), so no endpoint is under 0.05 ns and the stage
# inserts nothing. The margin of 0.15 ns set after an earlier layout, where a chain head missed hold
# by 0.033 ns at tt, inserted 5,347 hold buffers for 266 endpoints that sign-off did not need.
SHIFT_SDC ?= constraints/shift.sdc
SHIFT_HOLD_MARGIN = 0.05
SHIFT_REPAIR_HOOK ?=
# slew on the slow corner's extracted wires after routing. behind its clkinv_8 an SRAM address or
# mask pin reads 0.22 ns at an inverter input of 1.10 ns and 0.29 ns at 1.45 ns (release 1.0), so
# 0.25 ns needs an input under about 1.25 ns. every net is therefore held to 75% of the 1.5 ns
# design limit (1.125 ns) on those wires, while the SRAM pins keep their own 0.25 ns.
ROUTED_SLEW_RC = $(VIEW_RC_ss)
ROUTED_SLEW_MARGIN = 25
ROUTE_REPAIR_HOOK ?=
FILL_MASTERS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# layout stream
GDS_TECH = $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_MASTER).gds

# hand-off views
# wire rules of each corner as sign-off extracts them: slow with the largest RC, fast with the least
VIEW_RC_ss = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
VIEW_RC_tt = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
VIEW_RC_ff = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
# the routed clk tree is balanced on the slow corner's wires, which the nominal rules read up to
# 0.5 ns early at the latest register
CLOCK_RC = $(VIEW_RC_ss)
