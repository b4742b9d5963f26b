source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/endpoints.tcl

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_worst_slack -max > $reports/9_cts_repair_before.txt
report_tns >> $reports/9_cts_repair_before.txt
report_worst_slack -min >> $reports/9_cts_repair_before.txt
foreach corner {slow typical fast} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format summary >> $reports/9_cts_repair_before.txt
}

# a buffer at every port that switches, then slew and load, then setup at the slow corner
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# the clock gate copies of the tree stage join the scan_en branch of their original gate, far from
# its other loads, and repair leaves nets under case analysis alone. such branches split again.
source $::env(FLOW_SCRIPTS)/scan.tcl
set span_limit [expr {$::env(SCAN_BRANCH_SPAN) * $dbu}]
set split 0
foreach net [$block getNets] {
  if {![string match "scan_en_tree_*" [$net getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] > $span_limit} {
    incr split [buffer_tree $net $::env(SCAN_BRANCH_FANOUT) $::env(SCAN_BUFFER)]
  }
}
puts "scan_en branches split with $split buffers"
# repair skips nets under case analysis, and scan_en switches in shift mode, so it is freed here
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement

# hold at both corners with buffers only, since no delay cell is approved
set area_before [rsz::design_area]
set cells_before [llength [$block getInsts]]
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# the functional constraints hold scan_en at 0, which hides the shift paths into the scan pins.
# they get hold repair of their own with scan_en free, and the case analysis is then restored.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_case_analysis 0 [get_ports scan_en]
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# reports at both corners
estimate_parasitics -placement
set slack $reports/9_cts_repair_slack.txt
report_worst_slack -max > $slack
report_tns >> $slack
report_worst_slack -min >> $slack
foreach corner {slow typical fast} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format summary >> $slack
}
set summary [open $slack a]
puts $summary [format "hold repair added %d cells and %.0f um2 to %.0f um2" \
  [expr {[llength [$block getInsts]] - $cells_before}] [expr {([rsz::design_area] - $area_before) * 1e12}] [expr {$area_before * 1e12}]]
close $summary
report_checks -path_delay max -corner slow -group_path_count 40 -sort_by_slack -format summary > $reports/9_cts_repair_paths.txt
report_checks -path_delay min -corner fast -group_path_count 40 -sort_by_slack -format summary > $reports/9_cts_repair_hold_paths.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3 > $reports/9_cts_repair_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_cts_repair_limits.txt
report_clock_skew -setup -corner slow > $reports/9_cts_repair_skew.txt
report_clock_skew -hold -corner fast >> $reports/9_cts_repair_skew.txt
report_design_area > $reports/9_cts_repair_area.txt
require_constrained_endpoints $reports/9_cts_repair_unconstrained.txt

write_db $::env(FLOW_OUTPUT)
