source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)
set db [ord::get_db]
source $::env(ECO_PATCH)

proc output_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# a cell is dead when no output reaches a pin other than a diode, or a port
proc is_dead {inst} {
  set outputs [output_iterms $inst]
  if {[llength $outputs] == 0} {
    return 0
  }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(DIODE_MASTER)} {
        return 0
      }
    }
  }
  return 1
}

# only the patch's own nets are new, so a frozen name that is not found is an error
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
  }
  if {$net eq "NULL"} {
    if {![string match $::env(ECO_PREFIX)_* $name]} {
      error "patch names net $name, which the design does not hold"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {__(s?df[xrs]tp|sdlclkp|tapvpwrvgnd|diode)_} [$master getName]]}]
}

# cells already without a load stay as they are
set dead_before {}
foreach inst [$block getInsts] {
  if {[sweepable $inst] && [is_dead $inst]} {
    lappend dead_before [$inst getName]
  }
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

global_route -start_incremental

# new cells and registers
foreach {name master_name} $eco_insts {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  odb::dbInst_create $block $master $name
}

# registers whose reset value changed take the scan twin of their new type in the same place
set swapped_names {}
foreach {name master_name} $eco_swaps {
  set inst [$block findInst $name]
  set name [$inst getName]
  set master [$db findMaster $master_name]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set pin [[$iterm getMTerm] getName]
      set pin [string map {RESET_B SET_B} $pin]
      if {[regexp {__sdfstp_} [[$inst getMaster] getName]]} {
        set pin [string map {SET_B RESET_B} [[$iterm getMTerm] getName]]
      }
      lappend connections $pin [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  lappend swapped_names $name
}

# connections of the patch
foreach {inst_name pin net_name} $eco_connects {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch names $inst_name, which the design does not hold"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# redriven nets: every load moves to the delivered function
foreach {old_name new_name} $eco_redrives {
  set old [$block findNet $old_name]
  set new [find_net $new_name]
  if {[llength [$old getBTerms]] > 0} {
    error "redriven net $old_name reaches a port"
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $new
    }
  }
  touch $old
  touch $new
}

# registers that the delivered design lacks
foreach name $eco_removes {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

# dead logic, until none is left
set swept 0
set keep [dict create]
foreach name $dead_before {
  dict set keep $name 1
}
for {set pass 0} {$pass < 100} {incr pass} {
  set victims {}
  foreach inst [$block getInsts] {
    if {[sweepable $inst] && ![dict exists $keep [$inst getName]] && [is_dead $inst]} {
      lappend victims $inst
    }
  }
  if {[llength $victims] == 0} {
    break
  }
  foreach inst $victims {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
    incr swept
  }
}

# nets left with no pin, and diodes on nets that lost their driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    dict unset touched $name
    continue
  }
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  if {!$driven && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $::env(DIODE_MASTER)} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "eco: [expr {[llength $eco_insts] / 2}] cells added, [llength $eco_removes] registers removed, $swept cells swept"

# new cells start at the mean place of what they connect to
set added_names {}
foreach {name master_name} $eco_insts {
  lappend added_names $name
}
set new_names [concat $added_names $swapped_names]
for {set round 0} {$round < 4} {incr round} {
  foreach name $added_names {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
          continue
        }
        lassign [$other_inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach name $new_names {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "new cell $name has no placed neighbour"
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# only the new and swapped cells move
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1 \
  {*}$::env(DETAIL_ROUTE_ARGS)

# repair on extracted wires, where the router offers it
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
# the repair may change only what the patch touched, so that the frozen layout keeps its cells
set changed [dict create]
foreach {name master_name} $eco_insts {
  dict set changed $name 1
}
foreach {name master_name} $eco_swaps {
  dict set changed $name 1
}
foreach {name pin net_name} $eco_connects {
  dict set changed $name 1
}
set frozen_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend frozen_cells [$inst getName]
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && ![$net isSpecial]} {
    lappend frozen_nets [$net getName]
  }
}
set_dont_touch [get_cells $frozen_cells]
set_dont_touch [get_nets $frozen_nets]
if {$::env(ROUTE_REPAIR_HOOK) ne ""} {
  source $::env(ROUTE_REPAIR_HOOK)
}
unset_dont_touch [get_cells $frozen_cells]
unset_dont_touch [get_nets $frozen_nets]
for {set round 0} {$::env(ROUTE_ANTENNA_REPAIR) && $round < 3} {incr round} {
  if {![repair_antennas $::env(DIODE_MASTER) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)]} {
    break
  }
  source $::env(FLOW_SCRIPTS)/supply.tcl
  detailed_route -output_drc $reports/eco_route_drc_antenna.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1 \
    {*}$::env(DETAIL_ROUTE_ARGS)
}
check_antennas -report_file $reports/eco_antennas.txt
drt::check_drc -output_file $reports/eco_route_drc_final.rpt

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DIR)/eco_logic.def
write_verilog -remove_cells "$::env(TAP_MASTER)" $::env(FLOW_DIR)/eco_logic.v
