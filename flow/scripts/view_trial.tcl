source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_TRIAL_DB) 3_place.sdc
source $::env(FASTROUTE_TCL)

# pin access for every instance (the log's macroNoAp counts macro pins without one), then a global route
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/view_trial_congestion.rpt -allow_congestion -verbose

# every connected pin of a wide view lies in a route guide of its net
set report [open $::env(REPORTS_DIR)/view_trial.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_wide $master]} {
    continue
  }
  set pins 0
  set unloaded 0
  set missed {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      incr unloaded
      continue
    }
    incr pins
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reached 0
    foreach guide [$net getGuides] {
      set area [$guide getBox]
      if {$x >= [$area xMin] && $x <= [$area xMax] && $y >= [$area yMin] && $y <= [$area yMax]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend missed [[$iterm getMTerm] getName]
    }
  }
  puts $report [format "%-48s %-22s %4d routed pins, %d unloaded, %d outside their route guides %s" \
    [$inst getName] $master $pins $unloaded [llength $missed] [lrange $missed 0 9]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/view_trial.txt]
