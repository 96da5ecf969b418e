# deliberately broken copy of the placed design, for the floorplan check's negative test
read_db $::env(FLOW_BROKEN_INPUT)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_wide $master]} {
    $inst setPlacementStatus PLACED
  }
  if {$master eq "fakeram_256x128_wide"} {
    $inst setOrient R90
  }
  if {$master eq "fakeram7_64x256_wide"} {
    set box [$inst getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] - 8000}]
  }
  if {$master eq "fakeregfile_32x46" && [string match *high* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    $inst setLocation [$box xMin] [expr {[$box yMin] - 2000}]
  }
}
write_db $::env(FLOW_BROKEN_OUTPUT)
