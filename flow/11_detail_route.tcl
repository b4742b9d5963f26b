source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

detailed_route -output_drc $reports/11_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1 \
  {*}$::env(DETAIL_ROUTE_ARGS)

# routing spreads the clk arrivals that the tree stage balanced on estimates, so early branches
# get buffers ahead of them once more, judged on wires extracted as sign-off does at the slow
# corner, and only their nets are routed again
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/clock.tcl
source $::env(FLOW_SCRIPTS)/eco_place.tcl
extract_parasitics -ext_model_file $::env(CLOCK_RC)
write_spef $::env(FLOW_DIR)/11_route_clock.spef
read_spef $::env(FLOW_DIR)/11_route_clock.spef
set clock_net [[$block findBTerm clk] getNet]
set latest -1e9
foreach iterm [net_loads $clock_net] {
  set latest [expr {max($latest, [latest_below $iterm])}]
}
global_route -start_incremental
set ::pad_count 0
set padded [pad_branches $clock_net $::env(BALANCE_STEP) $::env(BALANCE_BUFFER) clk_routed_pad $latest 0]
puts "routed clk tree: $padded buffers ahead of early branches, latest register at [format %.3f $latest] ns"
set touched {}
foreach inst [$block getInsts] {
  if {[string match clk_routed_pad_* [$inst getName]]} {
    lappend touched [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
  }
}
place_new_cells clk_routed_pad_* $touched
global_route -end_incremental
detailed_route -output_drc $reports/11_route_drc_clock.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1 \
  {*}$::env(DETAIL_ROUTE_ARGS)

# port budgets count from the mean arrival of the padded tree
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]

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
