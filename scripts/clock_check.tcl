source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLOCK_CHECK_DB)

# functional mode after the tree, with scan_en held as sign-off holds it
if {[info exists ::env(FLOW_LEAVE_SCAN_FREE)]} {
  unset ::env(FLOW_LEAVE_SCAN_FREE)
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
if {$::env(CLOCK_CHECK_SPEF) ne ""} {
  read_spef $::env(CLOCK_CHECK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Sign-off judges the port registers' offsets from the mean arrival, so only the insertion
# delay, which it does not bound, is held to the project's target here.
set insertion_limit 550.0
set failures 0

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# clock arrival at every flop
set arrivals [dict create]
set untimed 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set value [arrival $pin]
  if {$value eq ""} {
    incr untimed
    continue
  }
  dict set arrivals [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] $value
}
set values [lsort -real [dict values $arrivals]]
set count [llength $values]
if {$count == 0 || $untimed > 0} {
  puts "FAIL clock arrivals: $count timed flops, $untimed without a clock arrival"
  incr failures
}
set sum 0.0
foreach value $values {
  set sum [expr {$sum + $value}]
}
set mean [expr {$count ? $sum / $count : 0.0}]
set first [lindex $values 0]
set last [lindex $values end]
puts [format "flops %d, clock arrival min %.1f mean %.1f max %.1f ps" $count $first $mean $last]

# insertion delay
if {$count == 0 || $last > $insertion_limit} {
  puts [format "FAIL insertion delay %.1f ps, limit %.1f ps" $last $insertion_limit]
  incr failures
} else {
  puts [format "pass insertion delay %.1f ps, limit %.1f ps" $last $insertion_limit]
}

puts "clock check: $failures failed"
