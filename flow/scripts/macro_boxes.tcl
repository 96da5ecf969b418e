read_db $::env(MACRO_BOXES_DB)
set listing [open $::env(MACRO_BOXES_OUT) w]
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $listing [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
      [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
  }
}
close $listing
