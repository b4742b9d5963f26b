# hold only: shift mode has 50 ns of period, and the functional repair has set the limits
repair_routed_timing -skip_design -hold_margin $::env(SHIFT_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  {*}[expr {$::env(ROUTE_ANTENNA_REPAIR) ? "" : "-skip_antennas"}]
