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

# targets: port registers within 5% of the period of the mean arrival, and the insertion delay
set period 943.0
set port_skew_limit [expr {0.05 * $period}]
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

# registers on port paths, the scan ports' included, as sign-off counts them in functional mode
source $::env(PROJECT_ROOT)/flow/scripts/port_registers.tcl
set data_inputs {}
set data_outputs {}
foreach port [get_ports {s_* n_* w_* rst_n scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
set port_cells {}
foreach port $data_inputs {
  lappend port_cells {*}[port_registers [[ord::get_db_block] findBTerm [get_full_name $port]] forward]
}
foreach port $data_outputs {
  lappend port_cells {*}[port_registers [[ord::get_db_block] findBTerm [get_full_name $port]] backward]
}
set port_cells [lsort -unique [lmap cell $port_cells {string map {\\ {}} $cell}]]
set checked 0
set worst 0.0
set worst_name ""
foreach cell $port_cells {
  set name $cell
  if {![dict exists $arrivals $name]} {
    continue
  }
  incr checked
  set deviation [expr {[dict get $arrivals $name] - $mean}]
  if {abs($deviation) > abs($worst)} {
    set worst $deviation
    set worst_name $name
  }
  if {abs($deviation) > $port_skew_limit} {
    if {$failures < 20} {
      puts [format "FAIL port register %s at %+.1f ps from the mean" $name $deviation]
    }
    incr failures
  }
}
if {$checked == 0} {
  puts "FAIL port registers: none found"
  incr failures
}
puts [format "port registers %d, worst %+.1f ps from the mean (%s), limit %.1f ps" \
  $checked $worst $worst_name $port_skew_limit]

puts "clock check: $failures failed"
