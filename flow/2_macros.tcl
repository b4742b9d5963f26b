source $::env(FLOW_SCRIPTS)/load.tcl

proc micron {value} {
  return [expr {round($value * $::dbu)}]
}

# macros by master and name
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  if {[regexp {u_(buffer|policer)_ram[./](u_[abp][0-3])$} [$inst getName] -> unit short]} {
    dict set macros $short $inst
  } else {
    error "macro [$inst getName] is not one of the buffer or policer macros"
  }
}
foreach short {u_a0 u_a1 u_a2 u_a3 u_b0 u_b1 u_b2 u_b3 u_p0 u_p1} {
  if {![dict exists $macros $short]} {
    error "macro $short not found"
  }
}
if {[dict size $macros] != 10} {
  error "expected 10 macros, found [dict size $macros]"
}

set master [[dict get $macros u_a0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site 0.46
set grid $::env(MACRO_GRID)
set top_offset $::env(MACRO_TOP_OFFSET)
set pitch [expr {$::env(MACRO_PITCH_STEPS) * $grid}]

# buffer columns in the middle, A west of B, four macros each from north to south
set middle [expr {($core_left + $core_right) / 2.0}]
set gap $::env(MACRO_COLUMN_GAP)
set column_a [expr {$core_left + round(($middle - $gap / 2.0 - $width - $core_left) / $site) * $site}]
set column_b [expr {$core_left + round(($middle + $gap / 2.0 - $core_left) / $site) * $site}]
set stack [expr {3 * $pitch + $height}]
set stack_top [expr {($core_bottom + $core_top + $stack) / 2.0}]
set stack_top [expr {round(($stack_top - $top_offset) / $grid) * $grid + $top_offset}]
set places [dict create]
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$stack_top - $height - $index * $pitch}]
  dict set places u_a$index [list $column_a $y]
  dict set places u_b$index [list $column_b $y]
}

# policer macros stacked at the south-east corner
set east_left [expr {$column_b + $width}]
set column_p [expr {$core_left + floor(($core_right - $::env(POLICER_MACRO_EAST_MARGIN) - $width - $core_left) / $site) * $site}]
set p_top [expr {ceil(($core_bottom + $::env(MACRO_SOUTH_MARGIN) + $height - $top_offset) / $grid) * $grid + $top_offset}]
dict set places u_p1 [list $column_p [expr {$p_top - $height}]]
dict set places u_p0 [list $column_p [expr {$p_top - $height + $pitch}]]

set report [open $::env(FLOW_REPORTS)/2_macros.txt w]
dict for {short place} $places {
  set inst [dict get $macros $short]
  lassign $place x y
  $inst setOrient R0
  $inst setLocation [micron $x] [micron $y]
  $inst setPlacementStatus FIRM
  puts $report [format "%s %s %.3f %.3f top %.3f" $short [$inst getName] $x $y [expr {$y + $height}]]
}
close $report

# legality: inside the core, apart, R0
set boxes {}
dict for {short inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $short lies outside the core"
  }
  if {[$inst getOrient] ne "R0"} {
    error "macro $short is not in R0"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "macros $short and $name overlap"
    }
  }
  lappend boxes [list $short [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# rows cut around the macros, without pieces too short for a tap
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width $::env(ROW_MIN_WIDTH)

# soft blockages over the channels and their mouths
set mouth $::env(CHANNEL_MOUTH)
set halo $::env(MACRO_HALO)
for {set index 0} {$index < 3} {incr index} {
  set upper [lindex [dict get $places u_a$index] 1]
  set lower [expr {[lindex [dict get $places u_a[expr {$index + 1}]] 1] + $height}]
  create_blockage -soft -region [list [expr {max($core_left, $column_a - $mouth)}] [expr {$lower + $halo}] \
    [expr {min($core_right, $column_b + $width + $mouth)}] [expr {$upper - $halo}]]
}
set stack_bottom [lindex [dict get $places u_a3] 1]
create_blockage -soft -region [list [expr {$column_a + $width + $halo}] $stack_bottom \
  [expr {$column_b - $halo}] $stack_top]
set p_bottom [lindex [dict get $places u_p0] 1]
create_blockage -soft -region [list [expr {$column_p - $mouth}] [expr {$p_top + $halo}] \
  [expr {min($core_right, $column_p + $width + $mouth)}] [expr {$p_bottom - $halo}]]

# read side units (read path, queue, tracker) in the east region above the policer macros
if {[llength $::env(EAST_UNITS)] > 0} {
  set region [odb::dbRegion_create $block east_units]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [micron [expr {$east_left + $::env(REGION_MARGIN)}]] \
    [micron [expr {$p_top + $pitch + $::env(REGION_MARGIN)}]] [$core xMax] [$core yMax]
  set group [odb::dbGroup_create $region east_units]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp "^([join $::env(EAST_UNITS) |])\[./\]" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "no instance of $::env(EAST_UNITS) found for the east region"
  }
  puts "east region: $members instances"
}

write_db $::env(FLOW_OUTPUT)
