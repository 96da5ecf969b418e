# cell and macro area from the synthesized netlist
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core of the given ratio at the starting utilization, snapped to rows and sites
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {$site eq "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {double([$site getHeight]) / $units}]
set site_width [expr {double([$site getWidth]) / $units}]
set utilization $::env(FLOW_UTILIZATION)
set aspect $::env(FLOW_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($aspect * $core_height / $site_width) * $site_width}]

# The north and south margins are a common multiple of the row height and the M4 pitch,
# so that macros standing on the core edges keep their pins on track. The east and west
# margins follow from the same ratio for the die.
set margin_y $::env(FLOW_CORE_MARGIN_Y)
set margin_x [expr {$aspect * $margin_y}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
if {[info exists ::env(CORE_UTILIZATION)]} {
  unset ::env(CORE_UTILIZATION)
}

set achieved [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set report [open $::env(REPORTS_DIR)/core_size.txt w]
foreach {name value} [list \
  cell_area_um2 [format %.1f $cell_area] \
  macro_count $macro_count \
  macro_area_um2 [format %.1f $macro_area] \
  core_width_um [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  die_width_um [format %.3f $die_width] \
  die_height_um [format %.3f $die_height] \
  utilization [format %.4f $achieved]] {
  puts $report "$name $value"
  puts "core size: $name $value"
}
close $report
