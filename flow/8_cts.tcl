source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/clock.tcl

# local copies of wide clock gates
set copies [split_wide_gates [expr {$::env(GATE_SPAN) * $dbu}]]
puts "clock gate copies: $copies"
source $::env(FLOW_SCRIPTS)/supply.tcl
estimate_parasitics -placement
repair_design
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement

# the tree builder would put the macros on a tree of their own and clock them early,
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

# the tree builder stacks buffers on pclk to balance its gated branches, so that 85 registers
# wait 3.8 ns at ss, and pclk's tree is replaced by one of the flow's own
puts "pclk: [remove_tree_buffers pclk] buffers of the tree builder removed"
puts "pclk tree: [own_tree pclk] buffers and a root"

puts "clk: [collapse_chains clk [expr {$::env(COLLAPSE_REACH) * $dbu}]] single buffers taken out"

# the root buffer moves beside the pin, because the builder leaves it up to 240 um away and
# the port's weak driver then pays for that wire in delay and in slew (0.33 ns at ss)
set clock_port [$block findBTerm clk]
set root_buffer ""
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
if {$root_buffer eq ""} {
  error "the clk port drives no root buffer"
}
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
lassign [$root_buffer getLocation] root_x root_y
$root_buffer setLocation [expr {$port_x - [[$root_buffer getMaster] getWidth] / 2}] [$core yMin]
puts "root buffer [$root_buffer getName] moved from [expr {$root_x / $dbu}] [expr {$root_y / $dbu}] to the pin column at [expr {$port_x / $dbu}]"

# the top levels of the clk tree run with double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk {}
set level_nets [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level < $::env(TRUNK_NDR_LEVELS) && [llength $level_nets] > 0} {incr level} {
  set next {}
  foreach net $level_nets {
    lappend trunk $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
  }
  set level_nets $next
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets with the wide rule: [llength $trunk]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# target: the mean arrival at the registers of clk
set sum 0.0
set count 0
foreach inst [$block getInsts] {
  if {[regexp {__sdf[xrs]tp_} [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {[clock_port [$clock_pin getNet]] eq "clk"} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
}
set target [expr {$sum / $count}]

# tree nets ahead of every clock gate
set free_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend free_nets [list $output [centre $inst] [get_property [get_pins [$inst getName]/[expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] arrival_max_rise]]
        lappend frontier $output
      }
    }
  }
}
if {[llength $free_nets] == 0} {
  error "the clk tree has no buffer ahead of its clock gates"
}

proc clock_buffer {name x y input_net} {
  set inst [new_buffer $::env(MACRO_CLOCK_BUFFER) $name [list $x $y]]
  [$inst findITerm A] connect $input_net
  # the net takes a name of its own, because a netlist reader refuses a net named like an instance
  set output [signal_net "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return [list $inst $output]
}

# a branch of buffers from a tree net to the pin, padded at the pin towards the target arrival
proc branch {iterm candidate prefix} {
  lassign $candidate net place
  lassign $place from_x from_y
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($from_x - $pin_x) + abs($from_y - $pin_y)}]
  set hops [expr {max(1, int(ceil($distance / double($::step))))}]
  # the first buffer sits at the tap, so that the branch wire loads no register of the tree
  lassign [clock_buffer "${prefix}_0" $from_x $from_y $net] inst net
  set created [list $inst $net]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$from_x + ($pin_x - $from_x) * $hop / $hops}]
    set y [expr {$from_y + ($pin_y - $from_y) * $hop / $hops}]
    lassign [clock_buffer "${prefix}_$hop" $x $y $net] inst net
    lappend created $inst $net
  }
  $iterm connect $net
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  estimate_parasitics -placement
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  while {$arrival < $::target - $::env(MACRO_CLOCK_TOLERANCE) && $hops < $::env(MACRO_CLOCK_STAGES)} {
    incr hops
    $iterm disconnect
    lassign [clock_buffer "${prefix}_$hops" $pin_x $pin_y $net] inst net
    lappend created $inst $net
    $iterm connect $net
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  }
  return [list $arrival $hops $created]
}

proc remove_branch {iterm created} {
  $iterm disconnect
  foreach {inst net} $created {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# each macro clock pin gets the branch, from one of the early enough tree nets whose estimate is best,
# that comes closest to the registers' mean arrival
set step [expr {$::env(MACRO_CLOCK_SPACING) * $dbu}]
set report [open $::env(FLOW_REPORTS)/8_cts_macros.txt w]
puts $report [format "target %.3f" $target]
set index 0
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach candidate $free_nets {
    lassign $candidate net place arrival
    lassign $place x y
    if {$arrival < $target - $::env(MACRO_CLOCK_LEAD)} {
      set hops [expr {1 + max(1, int(ceil((abs($x - $pin_x) + abs($y - $pin_y)) / double($step))))}]
      lappend ranked [list [expr {abs($arrival + $hops * $::env(MACRO_CLOCK_HOP_DELAY) - $target)}] $candidate]
    }
  }
  if {[llength $ranked] == 0} {
    error "no tree net early enough for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set best ""
  set trial 0
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(MACRO_CLOCK_TRIALS) - 1}]] {
    set result [branch $iterm [lindex $item 1] "macro_clock_${index}_$trial"]
    set result_net [$iterm getNet]
    set error [expr {abs([lindex $result 0] - $target)}]
    if {$best eq "" || $error < $best_error} {
      if {$best ne ""} {
        remove_branch $iterm [lindex $best 2]
        $iterm connect $result_net
      }
      set best [concat $result [list $result_net]]
      set best_error $error
    } else {
      remove_branch $iterm [lindex $result 2]
      $iterm connect [lindex $best 3]
    }
    incr trial
  }
  estimate_parasitics -placement
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts $report [format "%s buffers %d arrival %.3f" $pin_name [lindex $best 1] [get_property [get_pins $pin_name] arrival_max_rise]]
  incr index
}
close $report

# branches whose registers all arrive early get buffers ahead of them
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
set_propagated_clock [all_clocks]
set ::pad_count 0
for {set round 1} {$round <= $::env(BALANCE_ROUNDS)} {incr round} {
  foreach port {clk pclk} {
    puts "$port balance round $round: [balance_tree $port] buffers"
  }
  source $::env(FLOW_SCRIPTS)/supply.tcl
  detailed_placement
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]

# insertion delay and skew at the slow corner
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_clock_latency -clock clk > $reports/8_cts_latency.txt
report_clock_latency -clock pclk >> $reports/8_cts_latency.txt
report_clock_skew -setup -clock clk > $reports/8_cts_skew.txt
report_clock_skew -setup -clock pclk >> $reports/8_cts_skew.txt
set earliest 1e9
set latest -1e9
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin is_register_clock] && [lsearch [get_name [get_property $pin clocks]] clk] >= 0} {
    set arrival [get_property $pin arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
}
foreach iterm $macro_pins {
  set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  set earliest [expr {min($earliest, $arrival)}]
  set latest [expr {max($latest, $arrival)}]
}
set budget [open $reports/8_cts_budget.txt w]
puts $budget [format "clk insertion %.2f to %.2f ns, budget %.2f ns" $earliest $latest $::env(INSERTION_BUDGET)]
puts $budget [format "clk arrival spread %.2f ns, skew budget %.2f ns" [expr {$latest - $earliest}] $::env(SKEW_BUDGET)]
close $budget
report_worst_slack -max > $reports/8_cts_slack.txt
report_tns >> $reports/8_cts_slack.txt
report_worst_slack -min >> $reports/8_cts_slack.txt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format summary > $reports/8_cts_paths.txt
report_checks -path_delay min -group_path_count 40 -sort_by_slack -format summary > $reports/8_cts_hold_paths.txt

write_db $::env(FLOW_OUTPUT)
