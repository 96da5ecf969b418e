# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation, twice as wide on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# test
if {![info exists ::env(FLOW_LEAVE_SCAN_FREE)]} {
  # Scan is off in functional mode. The flow leaves scan_en free instead, so that the shift paths get hold repair.
  set_case_analysis 0 [get_ports scan_en]
}

# ports
set south_inputs [get_ports {s_rd_valid s_rd_tag[*] s_rd_data[*] s_wb_ready}]
set south_outputs [get_ports {s_rd_ready s_wb_valid s_wb_tag[*] s_wb_data[*]}]
set north_inputs [get_ports {n_req_ready n_rel_ready n_crd_valid n_crd_count[*] n_cfg_valid n_cfg_data[*]}]
set north_outputs [get_ports {n_req_valid n_req_data[*] n_rel_valid n_rel_tag[*] n_rel_status[*] n_crd_ready n_cfg_ready}]
set west_inputs [get_ports {w_evt_ready}]
set west_outputs [get_ports {w_evt_valid w_evt_data[*]}]
set reset_input [get_ports rst_n]
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# The hand-off timing views are written without the driving cell, since write_timing_model
# would count its delay into every arc of the view.
if {![info exists ::env(FLOW_VIEW_WITHOUT_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# south, data path
set_input_delay {*}$outside -max 380 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 380 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# north, scheduler
set_input_delay {*}$outside -max 420 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 420 $north_outputs
set_output_delay {*}$outside -min 0 $north_outputs
set_input_delay {*}$outside -max 420 $reset_input
set_input_delay {*}$outside -min 0 $reset_input

# west, RAS agent
set_input_delay {*}$outside -max 500 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 500 $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# test ports, on the west and east edges
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# flow only
if {[info exists ::env(FLOW_LEAVE_SCAN_FREE)]} {
  # The flow keeps scan_en's hold checks but drops its setup checks at the functional period.
  # The enable changes only in scan shift, whose mode times it at 10 ns.
  set_false_path -setup -from [get_ports scan_en]
}
