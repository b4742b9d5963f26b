# legalise only the cells whose names match a pattern, with every other placed cell locked,
# and take the wires off the nets given so that the router lays them again
proc place_new_cells {pattern nets} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(FLOW_SCRIPTS)/supply.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
