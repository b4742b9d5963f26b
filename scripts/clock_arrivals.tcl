# clock arrival and slew at every clock sink of the routed design, for one corner
foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(CLOCK_OUT) w]
puts $out "corner\tclock\tsink\tcell\tarrival_ns\tslew_ns"
set count 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    puts $out "$::env(CLOCK_CORNER)\t$name\t[get_full_name $pin]\t$cell\t$arrival\t$slew"
    incr count
  }
}
close $out
puts "clock sinks written: $count"
if {$count == 0} {
  exit 1
}
