set top mmrx
set kit $env(KIT_DIR)
set out $env(SYNTH_DIR)
set pdk $env(PDK_ROOT)/$env(PDK)
set sram sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $out/reports $out/equiv/in

# libraries: restricted cells at the slow corner, the macro last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/lib/${sram}_TT_1p8V_25C.lib
read_lef -tech $pdk/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__max.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $pdk/libs.ref/sky130_sram_macros/lef/$sram.lef

# scan twins, clock cells and fillers are for the layout
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__diode_*}

# registers as written
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# design
# the queue depth of the RTL stands unless a trial sets it
set parameters {}
if {$env(DQ_DEPTH) ne ""} {
  set parameters [list -parameter DQ_DEPTH=$env(DQ_DEPTH)]
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

# The scan outputs are tied low until the layout stitches the chains, and no tie cell is approved.
# Take them off here and put the port back undriven after the netlist is written.
remove_ports scan_out

set_thread_count $env(SYNTH_THREADS)
synthesize -stages $out/equiv/in/stages
write_netlist $out/equiv/in/net.v
write_reference $out/equiv/in/ref.v

# reports
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 1 > $out/reports/worst_path.txt
report_checks -group_path_count 200 -format end > $out/reports/endpoints.txt
report_estimate > $out/reports/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt

# cell classes
set counts [dict create cells 0 buffers 0 inverters 0 registers 0 clock_gates 0 macros 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    continue
  }
  dict incr counts cells
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[get_property $cell is_inverter]} {
    dict incr counts inverters
  } elseif {[string match *__sdlclkp_* $master]} {
    dict incr counts clock_gates
  } elseif {[regexp {__s?df} $master]} {
    dict incr counts registers
  }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers]}]
set summary [open $out/reports/counts.txt w]
puts $summary "dq_depth [expr {$env(DQ_DEPTH) eq "" ? "default" : $env(DQ_DEPTH)}]"
dict for {name value} $counts {
  puts $summary "$name $value"
}
close $summary

# worst endpoints by unit, the links taken together
set endpoints [concat [all_registers -data_pins] [get_pins -of_objects [get_cells * -filter is_macro] -filter "direction == input"] [all_outputs]]
set units [dict create]
foreach pin $endpoints {
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} {
    continue
  }
  set name [get_full_name $pin]
  regsub {^g_link\[[0-9]+\]\.} $name {} local
  set unit [lindex [split $local ./] 0]
  if {$unit eq $local} {
    set unit ports
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack $name 0 0]
  }
  lassign [dict get $units $unit] worst worst_name failing count
  if {$slack < $worst} {
    set worst $slack
    set worst_name $name
  }
  if {$slack < 0} {
    incr failing
  }
  dict set units $unit [list $worst $worst_name $failing [incr count]]
}
set table [open $out/reports/units.txt w]
puts $table [format "%-20s %9s %8s %8s  %s" unit worst_ns failing ends worst_endpoint]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] worst worst_name failing count
  puts $table [format "%-20s %9.3f %8d %8d  %s" $unit $worst $failing $count $worst_name]
}
close $table

# scan output port, undriven until the chains are stitched
set netlist [open $out/equiv/in/net.v r]
set text [read $netlist]
close $netlist
set header "module $top\("
set start [string first $header $text]
set end [string first ");" $text $start]
if {$start < 0 || $end < 0} {
  error "module $top not found in the netlist"
}
set text [string replace $text $end $end+1 ", scan_out);\n  output \[8:0\] scan_out;"]
set netlist [open $out/$top.v w]
puts -nonewline $netlist $text
close $netlist
