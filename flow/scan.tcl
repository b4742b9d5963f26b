set db [ord::get_db]

# each plain flop to its scan twin under the same name, SCE on scan_en
proc swap_scan_flops {scan_enable} {
  set count 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*__)(df[xrs]tp_\d+)$} $master -> prefix base]} {
      continue
    }
    set twin [$::db findMaster "${prefix}s$base"]
    if {$twin eq "NULL"} {
      error "no scan twin for $master"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $::block $twin $name]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr count
  }
  return $count
}

# clock port behind a flop's clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__sdlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# two halves of equal count, split across the longer side of their bounding box
proc median_halves {iterms} {
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set keyed [lsort -integer -index $axis $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] { lappend low [lindex $item 2] }
  foreach item [lrange $keyed $half end] { lappend high [lindex $item 2] }
  return [list $low $high]
}

# order by location: bands of the given height, serpentine across each band, upward or downward
proc serpentine {insts band upward} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row $x $inst]
  }
  set keyed [lsort -integer -index 0 [expr {$upward ? "-increasing" : "-decreasing"}] $keyed]
  set ordered {}
  set rows {}
  foreach item $keyed {
    dict lappend rows [lindex $item 0] $item
  }
  set flip 0
  dict for {row items} $rows {
    set items [lsort -integer -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $items]
    foreach item $items {
      lappend ordered [lindex $item 2]
    }
    set flip [expr {!$flip}]
  }
  return $ordered
}

# chains by location: equal vertical strips, each chain up the west half and down the east half
proc chain_order {insts chains band} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [centre $inst] 0] $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set total [llength $keyed]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip {}
    foreach item [lrange $keyed $first $last] {
      lappend strip [lindex $item 1]
    }
    set half [expr {[llength $strip] / 2}]
    set up [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1]
    set down [serpentine [lrange $strip $half end] $band 0]
    lappend result [concat $up $down]
  }
  return $result
}

# flops whose names match the pattern move from the chain's ends to just inside its first and last
# ordinary flops, because a scan path into or out of a synchronizer's first stage fails the crossing check
proc move_off_ends {flops pattern} {
  set head {}
  while {[llength $flops] > 0 && [regexp $pattern [[lindex $flops 0] getName]]} {
    lappend head [lindex $flops 0]
    set flops [lrange $flops 1 end]
  }
  set tail {}
  while {[llength $flops] > 0 && [regexp $pattern [[lindex $flops end] getName]]} {
    set tail [linsert $tail 0 [lindex $flops end]]
    set flops [lrange $flops 0 end-1]
  }
  if {[llength $flops] < 2} {
    error "a chain has fewer than two flops outside synchronizer first stages"
  }
  return [concat [lrange $flops 0 0] $head [lrange $flops 1 end-1] $tail [lrange $flops end end]]
}

proc new_buffer {master name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc signal_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc port_location {name} {
  set bterm [$::block findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {max([[$::block getCoreArea] xMin], [$box xMin])}] [expr {max([[$::block getCoreArea] yMin], [$box yMin])}]]
}

# stitch one chain: scan_in port, buffer, flops, buffer, scan_out port
proc stitch_chain {index flops buffer} {
  set input_net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  set head [new_buffer $buffer "scan_in_buffer_$index" [port_location "scan_in\[$index\]"]]
  [$head findITerm A] connect $input_net
  set previous [signal_net "scan_chain_${index}_head"]
  [$head findITerm X] connect $previous
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [signal_net "[$flop getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  # the port was tied low until now
  set bterm [$::block findBTerm "scan_out\[$index\]"]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
        $iterm disconnect
        if {[llength [$tie getITerms]] > 0 && [regexp {__conb_} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
    }
    $bterm disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  set output_net [signal_net "scan_out_$index"]
  $output_net setSigType SIGNAL
  $bterm connect $output_net
  set tail [new_buffer $buffer "scan_out_buffer_$index" [port_location "scan_out\[$index\]"]]
  [$tail findITerm A] connect $previous
  [$tail findITerm X] connect $output_net
}

# buffer tree by recursive bisection of the loads' locations
proc buffer_tree {net fanout master} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  set created 0
  while {[llength $loads] > $fanout} {
    set groups [list $loads]
    set done {}
    while {[llength $groups] > 0} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= $fanout} {
        lappend done $group
        continue
      }
      lappend groups {*}[median_halves $group]
    }
    set next {}
    foreach group $done {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [centre [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      set name "[$net getName]_tree_${level}_$created"
      set buffer [new_buffer $master $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]]
      set branch [signal_net "${name}_net"]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $net
      lappend next [$buffer findITerm A]
      incr created
    }
    set loads $next
    incr level
  }
  return $created
}
