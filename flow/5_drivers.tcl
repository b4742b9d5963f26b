source $::env(FLOW_SCRIPTS)/load.tcl

set reach [expr {$::env(DRIVER_REACH) * $dbu}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]

# free sites of every row piece, less what is placed already
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc row_orient {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach piece [dict get $::rows $y] {
    lassign $piece left right orient
    if {$x0 >= $left && $x1 <= $right} {
      return $orient
    }
  }
  return ""
}

proc is_free {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span left right
    if {$x0 < $right && $x1 > $left} {
      return 0
    }
  }
  return 1
}

# nearest free legal spot to (x, y) on the side away from the macro
proc place_driver {inst pin_x pin_y side macro_box} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  set row_count [expr {int($::reach / $::row_height) + 2}]
  set site_count [expr {int($::reach / $::site_width) + 2}]
  set core [$::block getCoreArea]
  set origin [$core xMin]
  switch $side {
    bottom { set rows_from [expr {[$macro_box yMin] - $::halo - $::row_height}] ; set row_step [expr {-$::row_height}] }
    top { set rows_from [expr {[$macro_box yMax] + $::halo}] ; set row_step $::row_height }
    default { set rows_from [expr {$pin_y - $::row_height * $row_count}] ; set row_step $::row_height ; set row_count [expr {2 * $row_count}] }
  }
  set row_base [$core yMin]
  for {set index 0} {$index <= $row_count} {incr index} {
    set y [expr {$rows_from + $index * $row_step}]
    set y [expr {$row_base + int(floor(double($y - $row_base) / $::row_height + ($row_step > 0 ? 0.999 : 0))) * $::row_height}]
    for {set step 0} {$step <= $site_count} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$pin_x - $width / 2 + $sign * $step * $::site_width}]
        set x [expr {$origin + round(double($x - $origin) / $::site_width) * $::site_width}]
        if {$side eq "left" && $x + $width > [$macro_box xMin] - $::halo} { continue }
        if {$side eq "right" && $x < [$macro_box xMax] + $::halo} { continue }
        set orient [row_orient $y $x [expr {$x + $width}]]
        if {$orient eq "" || ![is_free $y $x [expr {$x + $width}]]} { continue }
        set distance [expr {hypot($x + $width / 2 - $pin_x, $y + $::row_height / 2 - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $x $y $orient]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "" || $best_distance > $::reach} {
    error "no spot within reach for [$inst getName] at its macro pin"
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
  return $best_distance
}

# every address and mask pin has its own inverter, every read data pin its own buffer
set report [open $::env(FLOW_REPORTS)/5_drivers.txt w]
set placed 0
set worst 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[regexp {^(addr[01]|wmask0)\[} $pin]} {
      set drivers {}
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
      if {[llength $drivers] != 1 || [[[lindex $drivers 0] getMaster] getName] ne "sky130_fd_sc_hd__clkinv_8"} {
        error "[$macro getName]/$pin is not driven by its own clkinv_8"
      }
      set inst [lindex $drivers 0]
    } elseif {[regexp {^dout1\[} $pin]} {
      set loads {}
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend loads [$other getInst]
        }
      }
      if {[llength $loads] == 0} {
        puts $report "[$macro getName] $pin unused"
        continue
      }
      if {[llength $loads] != 1 || [[[lindex $loads 0] getMaster] getName] ne "sky130_fd_sc_hd__buf_2"} {
        error "[$macro getName]/$pin does not feed its own buf_2"
      }
      set inst [lindex $loads 0]
    } else {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pin_y <= [$macro_box yMin] + $dbu} {
      set side bottom
    } elseif {$pin_y >= [$macro_box yMax] - $dbu} {
      set side top
    } elseif {$pin_x <= [$macro_box xMin] + $dbu} {
      set side left
    } else {
      set side right
    }
    set distance [place_driver $inst $pin_x $pin_y $side $macro_box]
    set worst [expr {max($worst, $distance)}]
    incr placed
    puts $report [format "%s %s %s %.2f" [$macro getName] $pin [$inst getName] [expr {$distance / double($dbu)}]]
  }
}
puts $report [format "drivers %d worst_um %.2f" $placed [expr {$worst / double($dbu)}]]
close $report
puts [format "placed %d pin drivers, farthest %.2f um from its pin" $placed [expr {$worst / double($dbu)}]]
if {$placed < 10 * (9 + 9 + 4)} {
  error "placed $placed pin drivers, fewer than the macros' address and mask pins"
}

write_db $::env(FLOW_OUTPUT)
