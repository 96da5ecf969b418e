source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco_global.odb 5_1_grt.sdc
source $::env(FLOW_SCRIPTS)/endpoint_slacks.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1

# A pin can lose its access points on a net that kept its wires, and the router then stops
# with DRT-1231. A route attempted again in the same session, as clean_1 and clean_2 did,
# stalled at about 2,100 violations, so the nets of such pins are written out and the route
# runs again in a new session (flow.mk), with their wires removed first.
proc pin_net {name} {
  set block [ord::get_db_block]
  set split [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$split - 1}]]]]
  }
  if {$inst eq "NULL"} {
    return "NULL"
  }
  set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# The incremental global route of the late change left 302 of its new and edited nets, made
# before it started, with neither wire nor guide, and the router then left them unrouted. A
# full global route (23 s) gives them guides. Nets that kept their wires keep them, since the
# router routes only the nets without wire.
proc unguided_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [llength [$net getGuides]] == 0} {
      lappend nets $net
    }
  }
  return $nets
}

set unguided [llength [unguided_nets $block]]
if {$unguided > 0} {
  source_env_var_if_exists FASTROUTE_TCL
  set_routing_layers -clock $::env(FLOW_ECO_MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(FLOW_ECO_LAYER_ADJUSTMENT)
  global_route
  set left [llength [unguided_nets $block]]
  utl::info FLW 975 "$unguided nets to route had no guide, $left after a full global route"
  if {$left > 0} {
    utl::error FLW 976 "$left nets to route have no guide"
  }
}

# Names keep their escapes, so the setting is split and not read as a list.
foreach name [split [string trim $::env(FLOW_ECO_REROUTE_NETS)]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::warn FLW 967 "no net $name to route again from the first attempt"
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 968 "$name routed again from the first attempt"
  }
}

set reroute_list $::env(RESULTS_DIR)/5_3_eco_reroute.txt
if {[file exists $reroute_list]} {
  set listing [open $reroute_list]
  foreach name [split [string trim [read $listing]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 937 "no net $name to route again"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 938 "$name routed again after DRT-1231 in an earlier attempt"
  }
  close $listing
}

set route_log $::env(RESULTS_DIR)/5_3_eco_route.log
file delete -force $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set failed [catch {
  tee -file $route_log [list detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(FLOW_ECO_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 -verbose 1]
} message]
if {$failed} {
  set listing [open $route_log]
  set text [read $listing]
  close $listing
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    utl::error FLW 936 "detailed route after the change failed: $message"
  }
  set listing [open $reroute_list a]
  foreach {line pin} $pins {
    set net [pin_net $pin]
    if {$net eq "NULL"} {
      utl::error FLW 971 "no net found for $pin"
    }
    puts $listing [$net getName]
  }
  close $listing
  utl::error FLW 972 "DRT-1231 on [expr {[llength $pins] / 2}] pins, listed for the next attempt"
}
if {![file exists $::env(REPORTS_DIR)/5_3_eco_drc.rpt]} {
  utl::error FLW 973 "the route after the change wrote no violation report"
}
set listing [open $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
set markers [regexp -all {violation type} [read $listing]]
close $listing
if {$markers > 0} {
  utl::error FLW 974 "detailed route after the change left $markers violations"
}
if {![design_is_routed]} {
  utl::error FLW 933 "nets left unrouted after the change"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_3_eco.odb

# fill, in place of the flow's fill stage
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_filled.odb

# Extraction rewrites the router's wires in memory and drops their patches. eco_1 wrote its
# database after it, and the router's checker then found 36,467 markers where the route had
# left none, so nothing is written after this point.
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco.spef
read_parasitics $::env(RESULTS_DIR)/5_3_eco.spef
report_slack "routed again"
