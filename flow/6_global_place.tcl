source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl

# scan twins
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $scan_enable]
puts "swapped $swapped flops to their scan twins"
source $::env(FLOW_SCRIPTS)/supply.tcl

# global placement, with the scan enable's loads kept for the tree built below
$scan_enable setDoNotTouch 1
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# chains by location in each clock domain
set domains [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__sdf[xrs]tp_} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $net]} {
    dict set roots $net [clock_port $net]
  }
  dict lappend domains [dict get $roots $net] $inst
}
foreach port [dict keys $domains] {
  if {$port ne "clk" && $port ne "pclk"} {
    error "[llength [dict get $domains $port]] scan flops are clocked from '$port', not clk or pclk"
  }
}
set chains [concat \
  [chain_order [dict get $domains clk] $::env(SCAN_CHAINS_CLK) [expr {$::env(SCAN_BAND) * $dbu}]] \
  [chain_order [dict get $domains pclk] $::env(SCAN_CHAINS_PCLK) [expr {$::env(SCAN_BAND) * $dbu}]]]

# no chain starts or ends on a synchronizer's first stage
set report [open $::env(FLOW_REPORTS)/6_scan.txt w]
set index 0
foreach flops $chains {
  set flops [move_off_ends $flops $::env(SYNC_FIRST_STAGE)]
  stitch_chain $index $flops $::env(SCAN_BUFFER)
  set domain [expr {$index < $::env(SCAN_CHAINS_CLK) ? "clk" : "pclk"}]
  puts $report [format "chain %d %s flops %d first %s last %s" $index $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report

# scan enable tree
$scan_enable setDoNotTouch 0
set buffers [buffer_tree $scan_enable $::env(SCAN_FANOUT) $::env(SCAN_BUFFER)]
puts "scan_en tree: $buffers buffers"
source $::env(FLOW_SCRIPTS)/supply.tcl

source $::env(FLOW_SCRIPTS)/endpoints.tcl
require_constrained_endpoints $::env(FLOW_REPORTS)/6_global_place_unconstrained.txt

write_db $::env(FLOW_OUTPUT)
write_verilog -remove_cells $::env(TAP_MASTER) $::env(FLOW_DIR)/6_global_place.v
