source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

# lower layers keep room for the pins of dense rows, and met5 holds no signal
set_global_routing_layer_adjustment met1 $::env(ROUTE_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ROUTE_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(ROUTE_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(ROUTE_ADJUST_MET4)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

global_route -verbose -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) \
  -congestion_report_file $reports/10_congestion.rpt

# setup and hold on the global routes, then the routes of the changed nets
estimate_parasitics -global_routing
set slack $reports/10_global_route_before.txt
report_worst_slack -max > $slack
report_tns >> $slack
report_worst_slack -min >> $slack
global_route -start_incremental
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
set_placement_padding -global -left 0 -right 0
global_route -end_incremental

# diodes on the global routes, with a margin under the ratios because the router's
# detours add metal after this check
repair_antennas $::env(DIODE_MASTER) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
check_placement -verbose

# a fresh route of the repaired design gives the guides and the overflow that decide detailed routing
global_route -verbose -allow_congestion -congestion_iterations $::env(ROUTE_ITERATIONS) \
  -congestion_report_file $reports/10_congestion_final.rpt -guide_file $::env(FLOW_DIR)/10_global_route.guide

# timing on the global routes at both corners
estimate_parasitics -global_routing
set slack $reports/10_global_route_slack.txt
report_worst_slack -max > $slack
report_tns >> $slack
report_worst_slack -min >> $slack
foreach corner {slow typical fast} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format summary >> $slack
}
report_checks -path_delay max -corner slow -group_path_count 40 -sort_by_slack -format summary > $reports/10_global_route_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/10_global_route_limits.txt
check_antennas -report_file $reports/10_antennas.txt

write_db $::env(FLOW_OUTPUT)
