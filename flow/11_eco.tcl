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

# diodes beside each pin that the open checker finds over a ratio, then rounds on what is left.
# one diode cannot cure a long met3 or met4 wire, so later rounds add as many diodes as the
# excess over the required ratio asks for, each raising it by DIODE_RATIO_STEP.
source $::env(FLOW_SCRIPTS)/antenna_pins.tcl
source $::env(FLOW_SCRIPTS)/eco_place.tcl
set diode_master [[ord::get_db] findMaster $::env(DIODE_MASTER)]
set added 0
set pins [dict create]
set channel [open $::env(ANTENNA_LIST)]
while {[gets $channel line] >= 0} {
  dict set pins [lrange $line 0 1] [lrange $line 2 3]
}
close $channel

for {set round 1} {[dict size $pins] > 0 && $round <= $::env(ECO_ROUNDS)} {incr round} {
  set touched {}
  dict for {key figures} $pins {
    lassign $key net_name inst_name
    lassign $figures ratio required
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "antenna list names $net_name at $inst_name, which the design does not hold"
    }
    set count 1
    if {$round > 1} {
      set target [expr {$ratio * (1 + $::env(ANTENNA_MARGIN) / 100.0)}]
      set count [expr {max(1, int(ceil(($target - $required) / $::env(DIODE_RATIO_STEP))))}]
    }
    lassign [$inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set diode [odb::dbInst_create $block $diode_master "antenna_eco_$added"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      incr added
    }
    lappend touched $net
  }
  puts "antenna round $round: [dict size $pins] pins, $added diodes in all"

  # only the new diodes move
  place_new_cells antenna_eco_* $touched
  check_placement -verbose

  global_route -end_incremental
  detailed_route -output_drc $reports/11_eco_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1 \
    {*}$::env(DETAIL_ROUTE_ARGS)
  global_route -start_incremental

  set report $reports/11_eco_round_$round.txt
  check_antennas -report_file $report
  set pins [antenna_pins $report]
}
global_route -end_incremental
puts "antenna diodes added: $added, pins left over a ratio: [dict size $pins]"
drt::check_drc -output_file $reports/11_eco_drc_final.rpt

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DIR)/11_eco.def
