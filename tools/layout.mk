PNR = laypnr -no_splash -threads $(FLOW_THREADS) -exit
CTS_EXTRA_ARGS = -max_skew $(CTS_MAX_SKEW) -max_slew $(CTS_MAX_SLEW) -distance_between_buffers $(CTS_BUFFER_DISTANCE) -no_tree_balance -apply_ndr none
ROUTE_REPAIR_HOOK = tools/route_repair.tcl
SHIFT_REPAIR_HOOK = tools/shift_repair.tcl
# the router cures antenna violations at the end of every detailed route and after each repair
# round, unless it is told to skip them
DETAIL_ROUTE_ARGS = $(if $(filter 0,$(ROUTE_ANTENNA_REPAIR)),-skip_antennas)
