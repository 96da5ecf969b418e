read_db $::env(FLOW_PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(FLOW_PICTURE_BOXES) w]

puts $out "block [$block getName] [$block getDbUnitsPerMicron]"
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $out "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# units are the instances of the top module
foreach child [[$block getTopModule] getChildren] {
  puts $out "unit [$child getName]"
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "inst [$inst getPlacementStatus] [[$inst getMaster] getType]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $out
