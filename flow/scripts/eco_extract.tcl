source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

source $::env(FLOW_SCRIPTS)/via_resistance.tcl

# Extraction rewrites the router's wires in memory, so this session writes no database and the
# change reads the routed block afresh.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_routed.spef
