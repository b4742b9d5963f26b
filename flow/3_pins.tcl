source $::env(FLOW_SCRIPTS)/load.tcl

# pin order, buses written as name[first:last]
set edges [dict create west {} east {} south {}]
set channel [open $::env(PIN_ORDER)]
while {[gets $channel line] >= 0} {
  if {[string match "#*" [string trim $line]] || [llength $line] == 0} {
    continue
  }
  set edge [lindex $line 0]
  if {![dict exists $edges $edge]} {
    error "unknown edge $edge in $::env(PIN_ORDER)"
  }
  foreach item [lrange $line 1 end] {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> name first last]} {
      set step [expr {$last >= $first ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        dict lappend edges $edge "$name\[$bit\]"
      }
    } else {
      dict lappend edges $edge $item
    }
  }
}
close $channel

# every port exactly once
set listed [concat {*}[dict values $edges]]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
foreach port $ports {
  if {[llength [lsearch -all -exact $listed $port]] != 1} {
    error "port $port is listed [llength [lsearch -all -exact $listed $port]] times in the pin order"
  }
}
foreach port $listed {
  if {[lsearch -exact $ports $port] < 0} {
    error "pin order names $port, which is no port"
  }
}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set side $::env(PIN_LAYER_SIDE)
set south $::env(PIN_LAYER_SOUTH)
set length 2.0

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# links west in link order, link 0 at the north end
set west [dict get $edges west]
set first [expr {$core_top - 40}]
set step [expr {($core_top - $core_bottom - 80) / ([llength $west] - 1)}]
set index 0
foreach port $west {
  set y [on_track [expr {$first - $index * $step}] 0.34 0.68]
  place_pin -pin_name $port -layer $side -location [list [expr {$length / 2}] $y] -pin_size [list $length 0.3]
  incr index
}

# fabric east, centred on the read path
set east [dict get $edges east]
set step 3.4
set first [expr {$core_bottom + $::env(FABRIC_PIN_CENTER) * ($core_top - $core_bottom) + $step * ([llength $east] - 1) / 2.0}]
set index 0
foreach port $east {
  set y [on_track [expr {$first - $index * $step}] 0.34 0.68]
  place_pin -pin_name $port -layer $side -location [list [expr {$die_width - $length / 2}] $y] -pin_size [list $length 0.3]
  incr index
}

# south: clk at the middle, the ports before it to the west, those after it to the east
set south_ports [dict get $edges south]
set middle [on_track [expr {$die_width / 2}] 0.23 0.46]
set split [lsearch -exact $south_ports clk]
if {$split < 0} {
  error "clk is not on the south edge"
}
set before [lrange $south_ports 0 [expr {$split - 1}]]
set after [lrange $south_ports [expr {$split + 1}] end]
place_pin -pin_name clk -layer $south -location [list $middle [expr {$length / 2}]] -pin_size [list 0.3 $length]
set step [expr {($middle - 40 - $core_left - 40) / max(1, [llength $before])}]
set index 1
foreach port [lreverse $before] {
  set x [on_track [expr {$middle - $index * min($step, 20.0)}] 0.23 0.46]
  place_pin -pin_name $port -layer $south -location [list $x [expr {$length / 2}]] -pin_size [list 0.3 $length]
  incr index
}
set step [expr {($core_right - 40 - $middle - 40) / max(1, [llength $after])}]
set index 1
foreach port $after {
  set x [on_track [expr {$middle + $index * min($step, 20.0)}] 0.23 0.46]
  place_pin -pin_name $port -layer $south -location [list $x [expr {$length / 2}]] -pin_size [list 0.3 $length]
  incr index
}

write_db $::env(FLOW_OUTPUT)
