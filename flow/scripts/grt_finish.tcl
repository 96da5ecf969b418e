set block [ord::get_db_block]
source $::env(FLOW_SCRIPTS)/layer_rc.tcl
set_wire_rc -clock -layer M5
source $::env(FLOW_SCRIPTS)/endpoint_slacks.tcl

# The port budgets count from the mean clock arrival when the constraints are read, so they are
# read again on each new set of estimates.
proc read_budgets {} {
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

proc legalize_and_route {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
}

read_budgets
report_slack "global route"

# The clock tree is not mended here. After the mending script's edits every repair command stops
# with EST-0104 (inconsistent parasitics state) on global-route estimates, so the mending runs
# only in the change on the routed block.
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

# slew, setup and hold on the global route's estimates
repair_design_helper
legalize_and_route
estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(FLOW_ROUTE_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(FLOW_ROUTE_HOLD_MARGIN)
repair_timing_helper
legalize_and_route
check_placement -verbose
estimate_parasitics -global_routing
report_slack "repaired"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_endpoint_slacks $::env(RESULTS_DIR)/5_1_grt_slacks.txt
