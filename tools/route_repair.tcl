# limits and setup first on wires extracted with the slow corner's rules, as sign-off reads them
repair_routed_timing -skip_hold -setup_margin $::env(ROUTED_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(ROUTED_SLEW_RC)] \
  -design_args [list -slew_margin $::env(ROUTED_SLEW_MARGIN) -spare_tight_limits] \
  {*}[expr {$::env(ROUTE_ANTENNA_REPAIR) ? "" : "-skip_antennas"}]

repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  {*}[expr {$::env(ROUTE_ANTENNA_REPAIR) ? "" : "-skip_antennas"}]
