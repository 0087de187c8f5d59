# times in ps, capacitance in fF

# clocks
set shift_period 10000
create_clock -name clk_core -period $shift_period [get_ports clk_core]
# the tester drives both clocks in phase at the shift rate
create_clock -name clk_cfg -period $shift_period [get_ports clk_cfg]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# the tester holds the scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only, so they take twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside_core [at_mean_arrival clk_core]
set outside_cfg [at_mean_arrival clk_cfg]
set shift_budget [expr {0.40 * $shift_period}]

# scan chains
set_input_delay {*}$outside_core -min 0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside_core -max $shift_budget [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside_core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside_core -max $shift_budget [get_ports {scan_out[*]}]

# west, modulator streams
set_input_delay {*}$outside_core -min 0 [get_ports {mod_valid[*] mod_data[*] mod_user[*]}]
set_input_delay {*}$outside_core -max $shift_budget [get_ports {mod_valid[*] mod_data[*] mod_user[*]}]
set_output_delay {*}$outside_core -min 0 [get_ports {mod_ready[*]}]
set_output_delay {*}$outside_core -max $shift_budget [get_ports {mod_ready[*]}]

# east, transport
set_input_delay {*}$outside_core -min 0 [get_ports {tx_ready[*] tx_slot}]
set_input_delay {*}$outside_core -max $shift_budget [get_ports {tx_ready[*] tx_slot}]
set_output_delay {*}$outside_core -min 0 [get_ports {tx_valid[*] tx_data[*]}]
set_output_delay {*}$outside_core -max $shift_budget [get_ports {tx_valid[*] tx_data[*]}]

# south, axi4-lite
set cfg_inputs [get_ports -filter {direction == input} cfg_*]
set cfg_outputs [get_ports -filter {direction == output} cfg_*]
set_input_delay {*}$outside_cfg -min 0 $cfg_inputs
set_input_delay {*}$outside_cfg -max $shift_budget $cfg_inputs
set_output_delay {*}$outside_cfg -min 0 $cfg_outputs
set_output_delay {*}$outside_cfg -max $shift_budget $cfg_outputs

# north, resets
set_input_delay {*}$outside_core -min 0 [get_ports rst_core_n]
set_input_delay {*}$outside_core -max $shift_budget [get_ports rst_core_n]
set_input_delay {*}$outside_cfg -min 0 [get_ports rst_cfg_n]
set_input_delay {*}$outside_cfg -max $shift_budget [get_ports rst_cfg_n]
