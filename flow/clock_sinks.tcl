# clk arrival at every clock sink of a routed DEF at the slow corner, on wires that OpenROAD
# extracts with the slow corner's rules, as sign-off does; sign-off also gives each via cut a
# resistance, which puts the latest sink about 0.01 ns later
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_def $::env(SINK_DEF)
read_sdc $::env(FLOW_SDC)
extract_parasitics -ext_model_file $::env(CLOCK_RC)
# timing reads extracted wires only from a parasitics file
write_spef $::env(SINK_SPEF)
read_spef $::env(SINK_SPEF)
set_propagated_clock [all_clocks]

set out [open $::env(SINK_OUT) w]
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  puts $out "[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
  incr count
}
close $out
puts "clk sinks written: $count"
if {$count == 0} {
  exit 1
}
