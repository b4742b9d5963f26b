source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_sdc $::env(FLOW_SCAN_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

# filler and decap cells, then metal fill to the density rules
filler_placement $::env(FILL_MASTERS)
source $::env(FLOW_SCRIPTS)/supply.tcl
check_placement -verbose
density_fill -rules $::env(PLATFORM_DIR)/fill.json

# the database and the DEF go out ahead of extraction, which drops the router's patches
write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DIR)/final.def
write_verilog -remove_cells "$::env(TAP_MASTER) $::env(FILL_MASTERS)" $::env(FLOW_DIR)/final.v

# final timing on extracted wires at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_DIR)/final.spef
read_spef $::env(FLOW_DIR)/final.spef
set slack $reports/12_final_slack.txt
report_worst_slack -max > $slack
report_tns >> $slack
report_worst_slack -min >> $slack
foreach corner {slow typical fast} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format summary >> $slack
}
report_checks -path_delay max -corner slow -group_path_count 40 -sort_by_slack -format summary > $reports/12_final_paths.txt
report_checks -path_delay min -corner fast -group_path_count 40 -sort_by_slack -format summary > $reports/12_final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_final_limits.txt
report_design_area > $reports/12_final_area.txt
