# pins that break an antenna rule in the routed DEF, as OpenROAD's checker and sign-off count them
read_lef $::env(TECH_LEF)
read_lef $::env(ANTENNA_CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_LIST).rpt
check_antennas -report_file $report

# each violated pin once: net and instance
set pins {}
set net ""
set pin ""
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
    set key [list $net [file dirname $pin]]
    if {[lsearch -exact $pins $key] < 0} {
      lappend pins $key
    }
  }
}
close $channel

set out [open $::env(ANTENNA_LIST) w]
foreach key $pins {
  puts $out [join $key " "]
}
close $out
puts "antenna pins over a ratio: [llength $pins]"
