source $::env(FLOW_SCRIPTS)/load.tcl

# taps, with rows beside the macros cut as before
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_MASTER) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# supply nets: cells on VPWR and VGND, the macros' vccd1 and vssd1 on the same nets
source $::env(FLOW_SCRIPTS)/supply.tcl
set_voltage_domain -name CORE -power $power -ground $ground

# core grid: met1 rails, met4 and met5 straps, met5 as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP4_PITCH) \
  -offset [expr {$::env(STRAP4_PITCH) / 2}]
add_pdn_stripe -grid core -layer met5 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP5_PITCH) \
  -offset [expr {$::env(STRAP5_PITCH) / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros: met5 straps cross them and land on their met4 rings
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -voltage_domains CORE \
  -halo $::env(MACRO_GRID_HALO) -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# both nets whole
check_power_grid -net $power
check_power_grid -net $ground

write_db $::env(FLOW_OUTPUT)
