# the clock gates and registers that a clock port reaches, through gates and buffers
proc clock_domain {port} {
  set insts {}
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(sdlclkp|dlclkp|clkbuf|clkinv|buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
      lappend insts $inst
    }
  }
  return [lsort -unique $insts]
}

# gates between a clock gate and the clock port
proc gate_depth {inst} {
  set depth 0
  set net [[$inst findITerm CLK] getNet]
  for {set guard 0} {$guard < 32 && $net ne "NULL"} {incr guard} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__sdlclkp_} $master]} {
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $depth
}

proc half_perimeter {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# sink groups by recursive bisection until each spans at most the given half perimeter
proc sink_groups {iterms span} {
  set groups [list $iterms]
  set done {}
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] < 2 || [half_perimeter $group] <= $span} {
      lappend done $group
      continue
    }
    lappend groups {*}[median_halves $group]
  }
  return $done
}

# a pin's place: a macro's clock pin lies on its edge, far from the macro's centre
proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre $inst]
}

proc group_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# a copy of a clock gate on the same clock, enable and scan enable, placed at the centre of the
# loads that it takes over
proc copy_gate {gate loads suffix} {
  set copy [odb::dbInst_create $::block [$gate getMaster] "[$gate getName]$suffix"]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [signal_net "[[[$gate findITerm GCLK] getNet] getName]$suffix"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [group_centre $loads] x y
  $copy setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
  $copy setPlacementStatus PLACED
  return $copy
}

# a clock gate whose registers spread wide gets a copy for each local group of them, on the same
# clock, enable and scan enable, so that the tree behind each copy stays short.
proc split_wide_gates {span} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
      lappend gates [list [gate_depth $inst] $inst]
    }
  }
  set copies 0
  set family [dict create]
  set root [dict create]
  foreach item [lsort -integer -index 0 $gates] {
    set gate [lindex $item 1]
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] < 2 || [half_perimeter $sinks] <= $span} {
      continue
    }
    set groups [sink_groups $sinks $span]
    set width [[$gate getMaster] getWidth]
    lassign [group_centre [lindex $groups 0]] x y
    $gate setLocation [expr {$x - $width / 2}] $y
    set index 1
    foreach group [lrange $groups 1 end] {
      set copy [copy_gate $gate $group "_copy_$index"]
      dict lappend family [$gate getName] $copy
      dict set root [$copy getName] [$gate getName]
      incr index
      incr copies
    }
  }

  # a gate behind a copied gate takes its clock from the nearest copy, so that the tree
  # behind each copy stays local
  foreach inst [$::block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set parent ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq ""} {
      continue
    }
    set key [$parent getName]
    if {[dict exists $root $key]} {
      set key [dict get $root $key]
    }
    if {![dict exists $family $key]} {
      continue
    }
    lassign [centre $inst] x y
    set best $parent
    lassign [centre $parent] parent_x parent_y
    set best_distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    foreach copy [concat [list [$::block findInst $key]] [dict get $family $key]] {
      lassign [centre $copy] copy_x copy_y
      set distance [expr {abs($copy_x - $x) + abs($copy_y - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $parent} {
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect [[$best findITerm GCLK] getNet]
    }
  }
  return $copies
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# wire of a star from the centre of the loads, which bounds the load that one driver sees
proc star_wire {iterms} {
  lassign [group_centre $iterms] x y
  set wire 0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] load_x load_y
    incr wire [expr {abs($load_x - $x) + abs($load_y - $y)}]
  }
  return $wire
}

# load groups by recursive bisection until each has at most fanout loads and wire
proc wire_groups {iterms wire fanout} {
  set groups [list $iterms]
  set done {}
  while {[llength $groups] > 0} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    if {[llength $group] < 2 || ([llength $group] <= $fanout && [star_wire $group] <= $wire)} {
      lappend done $group
      continue
    }
    lappend groups {*}[median_halves $group]
  }
  return $done
}

proc place_at {inst x y} {
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# a clock buffer at the centre of its loads, on a net of its own
proc clock_stage {master name loads} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  place_at $inst {*}[group_centre $loads]
  set net [signal_net "${name}_net"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm X] connect $net
  return $inst
}

# copies of each gate at this depth, one for each local group of its loads
proc split_gates {port depth wire fanout} {
  set copies 0
  foreach gate [$::block getInsts] {
    if {![regexp {__sdlclkp_} [[$gate getMaster] getName]] || [gate_depth $gate] != $depth} {
      continue
    }
    if {[clock_port [[$gate findITerm CLK] getNet]] ne $port} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set groups [wire_groups [net_loads $output] $wire $fanout]
    place_at $gate {*}[group_centre [lindex $groups 0]]
    set index 1
    foreach group [lrange $groups 1 end] {
      copy_gate $gate $group "_local_$index"
      incr index
      incr copies
    }
  }
  return $copies
}

# registers that reach the tree through fewer gates than the most take buffer stages in place
# of the missing gates, so that every register sits the same number of stages below the taps
proc pad_registers {net stages wire fanout master prefix} {
  set registers {}
  foreach iterm [net_loads $net] {
    if {[regexp {__sdf} [[[$iterm getInst] getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {[llength $registers] == 0 || $stages == 0} {
    return 0
  }
  set created 0
  set index 0
  foreach group [wire_groups $registers $wire $fanout] {
    set loads $group
    for {set stage 0} {$stage < $stages} {incr stage} {
      set inst [clock_stage $master "${prefix}_${index}_$stage" $loads]
      set loads [list [$inst findITerm A]]
      incr created
    }
    [lindex $loads 0] connect $net
    incr index
  }
  return $created
}

proc distance {from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  return [expr {abs($from_x - $to_x) + abs($from_y - $to_y)}]
}

# loads split in two at the middle of their longer side
proc halve {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set values [expr {$axis == 0 ? $xs : $ys}]
  set middle [expr {([lindex $values 0] + [lindex $values end]) / 2}]
  set low {}
  set high {}
  foreach iterm $iterms {
    set value [lindex [pin_centre $iterm] $axis]
    if {$value <= $middle} {
      lappend low $iterm
    } else {
      lappend high $iterm
    }
  }
  if {[llength $low] == 0 || [llength $high] == 0} {
    return [wire_groups $iterms 1e18 [expr {([llength $iterms] + 1) / 2}]]
  }
  return [list $low $high]
}

# a tree from the top down over the loads: a node whose loads fit one driver's fan-out and wire
# drives them, others split in four, or in two where four take more wire than one driver can
# drive. where even two do, each part gets a buffer of its own at the node.
proc top_down {loads at wire fanout master prefix} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $prefix]
  place_at $inst {*}$at
  set net [signal_net "${prefix}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  incr ::tree_buffers
  if {[llength $loads] <= $fanout && [star_wire $loads] <= $wire} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    return $inst
  }
  set parts [halve $loads]
  set quarters {}
  foreach part $parts {
    if {[llength $part] > 1} {
      lappend quarters {*}[halve $part]
    } else {
      lappend quarters $part
    }
  }
  set reach 0
  foreach part $quarters {
    incr reach [distance $at [group_centre $part]]
  }
  if {$reach <= $wire} {
    set parts $quarters
  }
  set reach 0
  foreach part $parts {
    incr reach [distance $at [group_centre $part]]
  }
  set index 0
  foreach part $parts {
    set child [top_down $part [group_centre $part] $wire $fanout $master "${prefix}_$index"]
    if {$reach > $wire} {
      set driver [odb::dbInst_create $::block [$::db findMaster $master] "${prefix}_${index}_drive"]
      set child_net [signal_net "[$driver getName]_net"]
      place_at $driver {*}$at
      $child_net setSigType CLOCK
      [$driver findITerm X] connect $child_net
      [$driver findITerm A] connect $net
      [$child findITerm A] connect $child_net
      incr ::tree_buffers
    } else {
      [$child findITerm A] connect $net
    }
    incr index
  }
  return $inst
}

# registers below each clock pin of the tree, and their latest arrival
proc latest_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {__sdlclkp_} $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[regexp {__clkbuf_} $master]} {
    set output [$inst findITerm X]
  } else {
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    set ::latest_below([$iterm getId]) $arrival
    return $arrival
  }
  set latest -1e9
  set net [$output getNet]
  if {$net ne "NULL"} {
    foreach load [net_loads $net] {
      set latest [expr {max($latest, [latest_below $load])}]
    }
  }
  set ::latest_below([$iterm getId]) $latest
  return $latest
}

# buffers ahead of each branch whose registers all arrive early, from the top down: a branch gets
# as many as fit between its latest register and the clock's latest, less those already ahead of it
proc pad_branches {net step master prefix target shift} {
  set added 0
  foreach iterm [net_loads $net] {
    set stages [expr {int(floor(($target - $shift - $::latest_below([$iterm getId])) / $step))}]
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {$stages > 0} {
      set load $iterm
      lassign [pin_centre $iterm] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create $::block [$::db findMaster $master] "${prefix}_[incr ::pad_count]"]
        place_at $buffer $x $y
        set buffer_net [signal_net "[$buffer getName]_net"]
        $buffer_net setSigType CLOCK
        $load disconnect
        $load connect $buffer_net
        [$buffer findITerm X] connect $buffer_net
        [$buffer findITerm A] connect $net
        set load [$buffer findITerm A]
        incr added
      }
    }
    set below [expr {$shift + max(0, $stages) * $step}]
    if {[regexp {__clkbuf_} $master_name]} {
      incr added [pad_branches [[$inst findITerm X] getNet] $step $master $prefix $target $below]
    } elseif {[regexp {__sdlclkp_} $master_name]} {
      incr added [pad_branches [[$inst findITerm GCLK] getNet] $step $master $prefix $target $below]
    }
  }
  return $added
}

# a tree of the flow's own for one clock: gate copies that each drive a local group, buffer stages
# in place of missing gates, a tree from the top down with a root buffer at the pin, and buffers
# ahead of early branches
proc own_tree {port} {
  set gates {}
  foreach inst [$::block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq $port} {
      lappend gates $inst
    }
  }
  set gate_levels 0
  set strong [$::db findMaster $::env(GATE_CELL)]
  foreach gate $gates {
    set gate_levels [expr {max($gate_levels, [gate_depth $gate] + 1)}]
    $gate swapMaster $strong
  }
  for {set depth [expr {$gate_levels - 1}]} {$depth >= 0} {incr depth -1} {
    set kind [expr {$depth == $gate_levels - 1 ? "LEAF" : "UNIT"}]
    split_gates $port $depth [expr {$::env(${kind}_GATE_WIRE) * $::dbu}] $::env(${kind}_GATE_FANOUT)
  }
  set gates {}
  foreach inst [$::block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq $port} {
      lappend gates $inst
    }
  }
  set wire [expr {$::env(PAD_WIRE) * $::dbu}]
  foreach gate $gates {
    pad_registers [[$gate findITerm GCLK] getNet] [expr {$gate_levels - 1 - [gate_depth $gate]}] $wire \
      $::env(PAD_FANOUT) $::env(PAD_BUFFER) "[$gate getName]_pad"
  }
  set clock_net [[$::block findBTerm $port] getNet]
  pad_registers $clock_net $gate_levels $wire $::env(PAD_FANOUT) $::env(PAD_BUFFER) "${port}_pad"

  set loads [net_loads $clock_net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set ::tree_buffers 0
  set top [top_down $loads [group_centre $loads] [expr {$::env(TREE_WIRE) * $::dbu}] $::env(TREE_FANOUT) \
    $::env(TREE_BUFFER) "${port}_tree"]
  set port_box [[$::block findBTerm $port] getBBox]
  set core [$::block getCoreArea]
  set root [odb::dbInst_create $::block [$::db findMaster $::env(TREE_BUFFER)] "${port}_root"]
  place_at $root [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [$core yMin]
  [$root findITerm A] connect $clock_net
  set trunk [signal_net "${port}_trunk"]
  $trunk setSigType CLOCK
  [$root findITerm X] connect $trunk
  # the trunk drives the top node's loads itself, which spares a stage
  bypass $top $trunk
  return [expr {$::tree_buffers - 1}]
}

proc balance_tree {port} {
  estimate_parasitics -placement
  set net [[$::block findBTerm $port] getNet]
  set target -1e9
  foreach iterm [net_loads $net] {
    set target [expr {max($target, [latest_below $iterm])}]
  }
  return [pad_branches $net $::env(BALANCE_STEP) $::env(BALANCE_BUFFER) "${port}_balance" $target 0]
}

# a buffer's loads move to another net, and the buffer and its net go
proc bypass {buffer net} {
  set output [[$buffer findITerm X] getNet]
  foreach iterm [net_loads $output] {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# the tree builder's buffers on one clock come out again, their loads back on their input nets
proc remove_tree_buffers {port} {
  set removed 0
  foreach inst [$::block getInsts] {
    if {![regexp {__clkbuf_} [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {[clock_port $input] ne $port} {
      continue
    }
    bypass $inst $input
    incr removed
  }
  return $removed
}

# register and macro clock pins among a net's loads
proc sink_pins {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {__sdf} [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# the tree builder leaves chains of single buffers where a branch has one sink cluster, stacked
# in one place or strung along a route in short steps. a buffer that is the only load of another
# clock buffer is taken out where the driver then reaches the buffer's loads within the given wire.
# leaf buffers and buffers behind a gate stay, because a driver that took over a leaf's registers
# from further away would miss the clock slew limit at tt.
proc collapse_chains {port reach} {
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$::block getInsts] {
      set master [$inst getMaster]
      if {![regexp {__clkbuf_} [$master getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [clock_port $input] ne $port || [llength [net_loads $input]] != 1} {
        continue
      }
      set driver ""
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {[llength [sink_pins $output]] > 0} {
        continue
      }
      set from [centre $driver]
      set far 0
      foreach load [net_loads $output] {
        set far [expr {max($far, [distance $from [pin_centre $load]])}]
      }
      if {$far > $reach} {
        continue
      }
      if {[$master getWidth] > [[$driver getMaster] getWidth]} {
        $driver swapMaster $master
      }
      bypass $inst $input
      incr removed
      set changed 1
    }
  }
  return $removed
}
