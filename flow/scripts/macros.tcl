source $::env(FLOW_SCRIPTS)/plan.tcl

# find the macros by master, ordered by the last index in their instance path
proc find_macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set name [$inst getName]
      set index [lindex [regexp -all -inline {[0-9]+} $name] end]
      if {$index eq ""} {
        set index 0
      }
      lappend found [list $index $name $inst]
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count instances of $master_name, found [llength $found]"
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  puts [format "macro %-52s %-22s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] [$inst getOrient]]
}

set shares [find_macros_of $::plan(share,master) 10]
set states [find_macros_of $::plan(state,master) 2]
set records [find_macros_of $::plan(records,master) 1]
set region [find_macros_of $::plan(region,master) 1]
set key_maps [find_macros_of $::plan(key,master) 2]

# key map A is the pad engine's, B the check unit's
set key_a [lsearch -all -inline -glob [lmap inst $key_maps {$inst getName}] $::env(FLOW_KEY_MAP_A)]
if {[llength $key_a] != 1} {
  utl::error FLW 902 "key map A not found by $::env(FLOW_KEY_MAP_A)"
}
if {[[lindex $key_maps 0] getName] ne $key_a} {
  set key_maps [lreverse $key_maps]
}

# south row, each share with its pins toward the middle of the block
for {set device 0} {$device < 10} {incr device} {
  put_macro [lindex $shares $device] [lindex $::plan(share,x) $device] $::plan(core_y0) \
    [expr {$device < 5 ? "MY" : "R0"}]
}
put_macro $records $::plan(records,x) $::plan(core_y0) MY
# The trial-state files stand with their tops level with the shares' tops, which puts them
# across the chip's first VSS line on M8 rather than below it.
foreach inst $states x $::plan(state,x) {
  put_macro $inst $x $::plan(state,y) R0
}

# north row
put_macro $region $::plan(region,x) [expr {$::plan(core_y1) - $::plan(region,height)}] R0
foreach inst $key_maps x $::plan(key,x) {
  put_macro $inst $x [expr {$::plan(core_y1) - $::plan(key,height)}] R0
}
