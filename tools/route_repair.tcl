repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  {*}[expr {$::env(ROUTE_ANTENNA_REPAIR) ? "" : "-skip_antennas"}]
