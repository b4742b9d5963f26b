source $::env(FLOW_SCRIPTS)/load.tcl

# cell and macro area, with every flop at its scan twin's size
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [regsub {__(df[xrs]tp_)} [$master getName] {__s\1}]]
  if {[regexp {__df[xrs]tp_} [$master getName]] && $twin ne "NULL"} {
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

# core from utilization and aspect
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_share [expr {$site_width / (2.0 * $::env(TAP_DISTANCE))}]
set utilization $::env(CORE_UTILIZATION)
set grown [expr {$cell_area * (1.0 + $::env(CELL_GROWTH))}]
set core_area [expr {($grown + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_height [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set margin_x [expr {ceil($::env(DIE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(DIE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks as the technology's pitches
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set report [open $::env(FLOW_REPORTS)/1_floorplan.txt w]
puts $report [format "flops %d" $flops]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "cell_area_grown_um2 %.0f" $grown]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "tap_share %.4f" $tap_share]
puts $report [format "core_um %.2f %.2f" $core_width $core_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "aspect %.3f" [expr {$core_width / $core_height}]]
close $report

write_db $::env(FLOW_OUTPUT)
