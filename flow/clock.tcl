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
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $group {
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
    lappend groups $low $high
  }
  return $done
}

proc group_centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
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
      set name "[$gate getName]_copy_$index"
      set copy [odb::dbInst_create $::block [$gate getMaster] $name]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [signal_net "[$output getName]_copy_$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [group_centre $group] x y
      $copy setLocation [expr {$x - $width / 2}] $y
      $copy setPlacementStatus PLACED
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
