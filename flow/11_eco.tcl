source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

set_global_routing_layer_adjustment met1 $::env(ROUTE_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(ROUTE_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(ROUTE_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(ROUTE_ADJUST_MET4)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_route -start_incremental

# a diode beside each pin that the open checker finds over a ratio.
# the router's own check passes these pins, so they are listed by the checker that sign-off uses.
set diode_master [[ord::get_db] findMaster $::env(DIODE_MASTER)]
set touched {}
set added 0
set channel [open $::env(ANTENNA_LIST)]
while {[gets $channel line] >= 0} {
  lassign $line net_name inst_name
  set net [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} {
    error "antenna list names $net_name at $inst_name, which the design does not hold"
  }
  set diode [odb::dbInst_create $block $diode_master "antenna_eco_$added"]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  lappend touched $net
  incr added
}
close $channel
puts "antenna diodes added: $added"

# only the new diodes move
set locked {}
foreach inst [$block getInsts] {
  if {![string match "antenna_eco_*" [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/11_eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
drt::check_drc -output_file $reports/11_eco_drc_final.rpt

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DIR)/11_eco.def
