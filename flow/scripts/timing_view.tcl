source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# functional mode with scan_en held at 0, as the chip's functional mode holds it
if {[info exists ::env(FLOW_LEAVE_SCAN_FREE)]} {
  unset ::env(FLOW_LEAVE_SCAN_FREE)
}
# The port budgets count from the mean clock arrival found when the constraints are read, so
# the parasitics come first.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::env(FLOW_VIEW_WITHOUT_DRIVER) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# write_timing_model counts the source latency into the view
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(FLOW_HANDOFF)/coloane_scrb_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_HANDOFF)/coloane_scrb.lef
}
