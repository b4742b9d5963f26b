source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl

# The tree builder would put the macros on a tree of their own and clock them early,
# so their clock pins leave the net now and join the register tree's leaves afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend macro_pins $iterm
    $iterm disconnect
  }
}

set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_SINK_CLUSTER) {*}$::env(CTS_EXTRA_ARGS)

# leaves: nets of tree buffers that clock registers directly from clk
set leaves {}
foreach net [$block getNets] {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__sdf} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver ne "" && $sinks > 0 && [regexp {__clkbuf_} [[$driver getMaster] getName]] && [clock_port $net] eq "clk"} {
    lappend leaves [list $net [centre $driver]]
  }
}
if {[llength $leaves] == 0} {
  error "no leaf of the clk tree found for the macro clock pins"
}
set report [open $::env(FLOW_REPORTS)/8_cts_macros.txt w]
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [lindex $leaf 1] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [lindex $leaf 0]
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts $report [format "%s/%s %s %.1f" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
close $report

source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# insertion delay and skew at the slow corner
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_clock_latency -clock clk > $reports/8_cts_latency.txt
report_clock_latency -clock pclk >> $reports/8_cts_latency.txt
report_clock_skew -setup -clock clk > $reports/8_cts_skew.txt
report_clock_skew -setup -clock pclk >> $reports/8_cts_skew.txt
report_worst_slack -max > $reports/8_cts_slack.txt
report_tns >> $reports/8_cts_slack.txt
report_worst_slack -min >> $reports/8_cts_slack.txt

write_db $::env(FLOW_OUTPUT)
