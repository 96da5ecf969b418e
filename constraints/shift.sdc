# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation, twice as wide on the SRAMs, whose views are typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# ports
set functional_inputs [get_ports {rst_n s_rd_valid s_rd_tag[*] s_rd_data[*] s_wb_ready n_req_ready n_rel_ready
  n_crd_valid n_crd_count[*] n_cfg_valid n_cfg_data[*] w_evt_ready}]
set functional_outputs [get_ports {s_rd_ready s_wb_valid s_wb_tag[*] s_wb_data[*] n_req_valid n_req_data[*]
  n_rel_valid n_rel_tag[*] n_rel_status[*] n_crd_ready n_cfg_ready w_evt_valid w_evt_data[*]}]
set test_inputs [get_ports {scan_en scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the registers' mean clock arrival, 40% of the shift period outside
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# test, with scan_en timed to every scan flop and clock gate
set_input_delay {*}$outside -max 4000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 4000 $test_outputs
set_output_delay {*}$outside -min 0 $test_outputs

# functional ports
set_input_delay {*}$outside -max 4000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 4000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
