source $::env(FLOW_SCRIPTS)/load.tcl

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
