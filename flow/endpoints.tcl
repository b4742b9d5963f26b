# an endpoint that the constraint check lists but that a set_max_delay times is constrained, so
# each listed endpoint is looked up for a finite setup slack before the stage stops on it.
proc require_constrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set channel [open $report]
  set open_endpoints {}
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[string first / $name] >= 0} {
      set object [get_pins -quiet $name]
    } else {
      set object [get_ports -quiet $name]
      # an input that drives no pin starts no path, and the check lists it once a tree is built
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
        continue
      }
    }
    if {$object eq ""} {
      lappend open_endpoints $name
      continue
    }
    set slack [get_property $object slack_max]
    if {$slack eq "" || [string is double -strict $slack] == 0 || abs($slack) > 1e20} {
      lappend open_endpoints $name
    }
  }
  close $channel
  if {[llength $open_endpoints] > 0} {
    puts "unconstrained endpoints: [lrange $open_endpoints 0 19]"
    error "[llength $open_endpoints] unconstrained endpoints"
  }
}
