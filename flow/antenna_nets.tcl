# pins that break an antenna rule in the routed DEF, as OpenROAD's checker and sign-off count them
read_lef $::env(TECH_LEF)
read_lef $::env(ANTENNA_CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_LIST).rpt
check_antennas -report_file $report

source [file dirname [info script]]/antenna_pins.tcl
set pins [antenna_pins $report]
set out [open $::env(ANTENNA_LIST) w]
dict for {key figures} $pins {
  puts $out [concat $key $figures]
}
close $out
puts "antenna pins over a ratio: [dict size $pins]"
