# worst slew on each input pin group of the SRAM macros, for one corner
foreach lef $::env(SLEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_def $::env(SLEW_DEF)
read_spef $::env(SLEW_SPEF)
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

set macros [get_cells -filter "ref_name == $::env(SRAM_MASTER)"]
if {[llength $macros] == 0} {
  error "no instance of $::env(SRAM_MASTER)"
}
set worst [dict create]
set count 0
set over 0
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  set group [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slew [get_full_name $pin]]
  }
  if {$slew > $::env(SLEW_LIMIT)} {
    incr over
  }
  incr count
}

set out [open $::env(SLEW_OUT) w]
puts $out "corner\tpins\tworst_slew_ns\tpin"
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slew name
  puts $out [format "%s\t%s\t%.3f\t%s" $::env(SLEW_CORNER) $group $slew $name]
}
close $out
puts "sram input pins read: $count, over $::env(SLEW_LIMIT) ns: $over"
if {$count == 0 || $over > 0} {
  exit 1
}
