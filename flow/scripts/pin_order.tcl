read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    if {[$box yMax] >= [$die yMax]} {
      set edge north
      set position $x
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set position $x
    } elseif {[$box xMin] <= [$die xMin]} {
      set edge west
      set position $y
    } else {
      set edge east
      set position $y
    }
    lappend rows [list $edge $position [$bterm getName] [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] [format %.3f $x] [format %.3f $y]]
  }
}

# edges in order north, east, south, west, each along its length
set out [open $::env(PIN_ORDER_OUT) w]
puts $out "port,direction,edge,layer,x_um,y_um"
foreach edge {north east south west} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge position name direction layer x y
    puts $out "$name,$direction,$edge,$layer,$x,$y"
  }
}
close $out
