source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_UNIT_PATHS_DB)

# functional mode, with scan_en held as sign-off holds it
if {[info exists ::env(FLOW_LEAVE_SCAN_FREE)]} {
  unset ::env(FLOW_LEAVE_SCAN_FREE)
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  if {[$pin is_top_level_port]} {
    return port
  }
  return top
}

# setup slack at the 5,000 worst endpoints
set report [open $::env(REPORTS_DIR)/unit_paths.txt w]
# A search frees the path ends of the one before, so the slow corner, whose paths are kept, comes last.
foreach corner [concat [lsearch -all -inline -not $::env(CORNERS) slow] slow] {
  set paths($corner) [find_timing_paths -path_delay max -scenes $corner -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst 1e30
  set total 0.0
  set failing 0
  foreach path $paths($corner) {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts $report [format "%s corner, functional mode: worst setup slack %.1f ps, TNS %.1f ps, %d failing endpoints" \
    $corner $worst $total $failing]
}

# worst path between each pair of units at the slow corner
set worst {}
set count {}
foreach path $paths(slow) {
  set slack [get_property $path slack]
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  dict incr count $key [expr {$slack < 0 ? 1 : 0}]
  if {![dict exists $worst $key]} {
    dict set worst $key [list $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]] $path]
  }
}
set rows {}
dict for {key entry} $worst {
  lappend rows [concat [list $key [dict get $count $key]] $entry]
}
set rows [lsort -real -index 2 $rows]
puts $report "\nslow corner, the 5,000 worst endpoints by unit"
puts $report [format "%-36s %8s %9s  %s" "from -> to" "failing" "worst ps" "worst path"]
foreach row $rows {
  lassign $row key failing slack from to
  puts $report [format "%-36s %8d %9.1f  %s -> %s" $key $failing $slack $from $to]
}
puts $report ""
close $report

# the worst path of the ten worst unit pairs in full
sta::redirect_file_append_begin $::env(REPORTS_DIR)/unit_paths.txt
sta::report_path_ends [lmap row [lrange $rows 0 9] {lindex $row end}]
sta::redirect_file_end
puts [exec head -40 $::env(REPORTS_DIR)/unit_paths.txt]
