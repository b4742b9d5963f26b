read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(FLOW_INPUT)
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(FLOW_DESIGN)

# abstract and netlists once, from the routed database as read
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # the chip grid runs on met5 over the block, so the obstructions stop at met4 and met5 keeps
  # only the block's own straps, which are its supply pins
  set channel [open $views/$design.lef]
  set text [read $channel]
  close $channel
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "no obstructions in $views/$design.lef"
  }
  set obstructions [string range $text $start end]
  if {![regsub {\n    LAYER met5 ;\n(     RECT[^\n]*\n)+} $obstructions "\n" obstructions]} {
    error "no met5 obstruction in $views/$design.lef"
  }
  set channel [open $views/$design.lef w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]]$obstructions"
  close $channel

  write_verilog -remove_cells "$::env(TAP_MASTER) $::env(FILL_MASTERS)" $views/$design.v
  write_verilog -include_pwr_gnd $views/${design}_supply.v
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics and timing model of this corner alone, because a session with several corners
# gives the fast model the slow clock-to-output
extract_parasitics -ext_model_file $::env(VIEW_RC)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib.tmp

# The writer starts every load axis at the port net's own capacitance, which the chip does not
# count, so outputs read up to 36 ps early at ss. Each load axis is moved to start at zero.
set channel [open $views/${design}_$corner.lib.tmp]
set lines {}
set axis ""
foreach line [split [read $channel] "\n"] {
  if {[string match "*lu_table_template*" $line]} {
    set axis ""
  }
  regexp {variable_(\d) : total_output_net_capacitance} $line -> axis
  if {$axis ne "" && [regexp "^(\\s*index_$axis\\(\")(\[^\"\]*)(\".*)\$" $line -> head values tail]} {
    set own [lindex [split $values ,] 0]
    set line "$head[join [lmap value [split $values ,] {format %.7g [expr {$value - $own}]}] ,]$tail"
    set axis ""
  }
  lappend lines $line
}
close $channel
set channel [open $views/${design}_$corner.lib w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $views/${design}_$corner.lib.tmp

# port timing of the block itself, for the views check
# The model leaves clock uncertainty and the port load to the chip, so the reference is taken
# without them. Ports bounded by a maximum delay without clock latency (resets, scan) have no
# clocked figure here.
set_clock_uncertainty 0 [all_clocks]
set_load 0 [all_outputs]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set channel [open $::env(VIEW_PORTS) w]
puts $channel "port\tdirection\tcheck\tclock\tns"
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    continue
  }
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    foreach end $ends {
      set launch [get_property $end startpoint_clock]
      set capture [get_property $end endpoint_clock]
      if {$launch eq "" || $capture eq ""} {
        continue
      }
      set clock [expr {$direction eq "input" ? $capture : $launch}]
      set clock_name [get_name $clock]
      set start [get_property [lindex [get_property $end points] 0] arrival]
      set arrival [get_property $end arrival]
      set required [get_property $end required]
      if {$direction eq "input" && $delay eq "max"} {
        set edge [get_property $clock period]
        puts $channel "$name\tinput\tsetup\t$clock_name\t[expr {$arrival - $start - ($required - $edge)}]"
      } elseif {$direction eq "input"} {
        puts $channel "$name\tinput\thold\t$clock_name\t[expr {$required - ($arrival - $start)}]"
      } else {
        puts $channel "$name\toutput\t$delay\t$clock_name\t$arrival"
      }
    }
  }
}
close $channel
