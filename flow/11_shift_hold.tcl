source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)

foreach corner {slow typical fast} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format summary >> $reports/11_shift_hold_before.txt
}

# shift mode alone: the chain heads take port budgets from the mean clock arrival, and a head late
# in the tree misses hold at its short port path, which the functional constraints never time
if {$::env(SHIFT_REPAIR_HOOK) ne ""} {
  source $::env(SHIFT_REPAIR_HOOK)
}

foreach corner {slow typical fast} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format summary >> $reports/11_shift_hold_after.txt
}
check_antennas -report_file $reports/11_shift_hold_antennas.txt

write_db $::env(FLOW_OUTPUT)
write_def $::env(FLOW_DIR)/11_shift_hold.def
