read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set views $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(FLOW_DESIGN)

# parasitics and timing model of this corner alone, because a session with several corners
# gives the fast model the slow clock-to-output
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# abstract, netlist and constraints once
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells "$::env(TAP_MASTER) $::env(FILL_MASTERS)" $views/$design.v
}
