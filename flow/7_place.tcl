source $::env(FLOW_SCRIPTS)/load.tcl

source $::env(FLOW_SCRIPTS)/clock.tcl

# pclk's gates and registers are pulled into a strip east of the pclk pin, below the buffer
# macros. The global placer put 25 of the write data registers 700 um north beside their clk
# readers, and pclk's branch to them took 3.5 ns at ss with 0.7 ns of skew. Moving them after
# global placement leaves the rest of the placement as it was.
set pclk_box [[$block findBTerm pclk] getBBox]
set pclk_x [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}]
set strip_top [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER) && [string match *buffer_ram* [$inst getName]]} {
    set strip_top [expr {min($strip_top, [[$inst getBBox] yMin] - $::env(MACRO_HALO) * $dbu)}]
  }
}
set strip_left [expr {$pclk_x - $::env(REGION_MARGIN) * $dbu}]
set strip_right [expr {$pclk_x + $::env(PCLK_STRIP_WIDTH) * $dbu}]
set strip_ceiling [expr {$strip_top - $::env(PCLK_STRIP_CLEARANCE) * $dbu}]
set pclk_insts [clock_domain pclk]
set moved 0
foreach inst $pclk_insts {
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $strip_left), $strip_right)}]
  set new_y [expr {min($y, $strip_ceiling)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "pclk strip: $moved of [llength $pclk_insts] gates and registers moved"

# legal placement, then electrical repair
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
estimate_parasitics -placement
repair_design
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement

# setup repair at the slow corner on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
source $::env(FLOW_SCRIPTS)/supply.tcl
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# reports
set reports $::env(FLOW_REPORTS)
estimate_parasitics -placement
report_worst_slack -max > $reports/7_place_slack.txt
report_tns >> $reports/7_place_slack.txt
report_worst_slack -min >> $reports/7_place_slack.txt
report_checks -path_delay max -group_path_count 40 -sort_by_slack -format summary > $reports/7_place_paths.txt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 > $reports/7_place_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_place_limits.txt
report_design_area > $reports/7_place_area.txt

source $::env(FLOW_SCRIPTS)/endpoints.tcl
require_constrained_endpoints $::env(FLOW_REPORTS)/7_place_unconstrained.txt
set worst [sta::worst_slack_cmd max]
if {$worst < $::env(SETUP_TARGET)} {
  puts [format "worst setup slack %.3f ns is below the target of %.2f ns" $worst $::env(SETUP_TARGET)]
}

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DIR)/7_place.def
write_verilog -remove_cells $::env(TAP_MASTER) $::env(FLOW_DIR)/7_place.v
