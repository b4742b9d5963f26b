# pins over an antenna ratio in a report of check_antennas: {net instance} -> {ratio required},
# the layer with the largest excess
proc antenna_pins {report} {
  set pins [dict create]
  set net ""
  set pin ""
  set ratio 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*VIOLATED} $line -> required] && $pin ne ""} {
      set key [list $net [file dirname $pin]]
      if {![dict exists $pins $key] || $ratio - $required > [expr [join [dict get $pins $key] -]]} {
        dict set pins $key [list $ratio $required]
      }
    }
  }
  close $channel
  return $pins
}
