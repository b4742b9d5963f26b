# stages after the tree time the slow, typical and fast corners together
# Hold is judged at the typical corner too, where a scan input's short path meets a clock
# spread that grows with cell delay, so a repair at the slow and fast corners alone misses it.
if {[info exists ::env(LIB_FAST)]} {
  define_corners slow typical fast
  read_liberty -corner slow $::env(LIB_SLOW)
  read_liberty -corner slow $::env(SRAM_LIB)
  read_liberty -corner typical $::env(LIB_TYPICAL)
  read_liberty -corner typical $::env(SRAM_LIB)
  read_liberty -corner fast $::env(LIB_FAST)
  read_liberty -corner fast $::env(SRAM_LIB)
} else {
  read_liberty $::env(LIB_SLOW)
  read_liberty $::env(SRAM_LIB)
}

if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_DESIGN)
}

read_sdc $::env(FLOW_SDC)
if {$::env(FLOW_SCAN_SDC) ne ""} {
  read_sdc $::env(FLOW_SCAN_SDC)
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(FLOW_INPUT)]} {
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# approved cells only, and no plain flop once scan is in
set approved {}
set channel [open $::env(CELL_LIST)]
while {[gets $channel line] >= 0} {
  if {[llength $line] == 1} {
    lappend approved [lindex $line 0]
  } elseif {[lindex $line 1] eq "layout"} {
    lappend approved [lindex $line 0]
  }
}
close $channel
set banned {}
foreach cell [get_lib_cells */*] {
  set name [get_name $cell]
  if {$name ne $::env(SRAM_MASTER) && [lsearch -exact $approved $name] < 0} {
    lappend banned $name
  }
}
set_dont_use $banned

set block [ord::get_db_block]
set dbu [$block getDefUnits]
