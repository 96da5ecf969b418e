# Free room of a region in one database: the row area inside it that no cell but fill covers.
# The region is the bounding box of the cells that the late change added, taken from the
# changed block and then measured again on the signed-off one.
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

if {[info exists ::env(SPARE_CELLS)]} {
  set names {}
  set listing [open $::env(SPARE_CELLS)]
  foreach line [split [read $listing] \n] {
    if {[lindex $line 0] eq "added"} {
      lappend names [lindex $line 1]
    }
  }
  close $listing
  set boxes {}
  foreach name $names {
    # a cell that repair removed after the change has no place
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set region [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
    [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
  set saved [open $::env(SPARE_OUT).region w]
  puts $saved $region
  close $saved
  set added_area 0.0
  foreach b $boxes {
    set added_area [expr {$added_area + ([lindex $b 2] - [lindex $b 0]) * ([lindex $b 3] - [lindex $b 1])}]
  }
} else {
  set region [lmap v $::env(SPARE_REGION) {expr {int($v)}}]
  set added_area 0.0
}
lassign $region x0 y0 x1 y1

proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [overlap $x0 $x1 [$box xMin] [$box xMax]] * double([overlap $y0 $y1 [$box yMin] [$box yMax]])}]
}
set used 0.0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]] || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set used [expr {$used + [overlap $x0 $x1 [$box xMin] [$box xMax]] * double([overlap $y0 $y1 [$box yMin] [$box yMax]])}]
}
set area [expr {$rows / $units / $units}]
set free [expr {($rows - $used) / $units / $units}]
set out [open $::env(SPARE_OUT) a]
puts $out [format "%s region %.2f %.2f %.2f %.2f um rows %.1f um2 free %.1f um2 (%.1f%%) added %.1f um2" \
  $::env(SPARE_LABEL) [expr {$x0 / $units}] [expr {$y0 / $units}] [expr {$x1 / $units}] [expr {$y1 / $units}] \
  $area $free [expr {100.0 * $free / $area}] [expr {$added_area / $units / $units}]]
close $out
puts "spare room: [lindex [split [exec tail -1 $::env(SPARE_OUT)] \n] end]"
