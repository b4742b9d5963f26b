source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

detailed_route -output_drc $reports/11_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1 \
  {*}$::env(DETAIL_ROUTE_ARGS)
# repair on extracted wires, where the router offers it
if {$::env(ROUTE_REPAIR_HOOK) ne ""} {
  source $::env(ROUTE_REPAIR_HOOK)
}

# the repair's new buffers bring new wires, so diodes go on again where they break a rule
for {set round 0} {$::env(ROUTE_ANTENNA_REPAIR) && $round < 3} {incr round} {
  if {![repair_antennas $::env(DIODE_MASTER) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)]} {
    break
  }
  source $::env(FLOW_SCRIPTS)/supply.tcl
  detailed_route -output_drc $reports/11_route_drc_antenna.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1 \
    {*}$::env(DETAIL_ROUTE_ARGS)
}
check_antennas -report_file $reports/11_antennas.txt
drt::check_drc -output_file $reports/11_route_drc_final.rpt

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DIR)/11_detail_route.def
