# times in ps, capacitance in fF

# clocks
set core_period 678
set cfg_period 1356
create_clock -name clk_core -period $core_period [get_ports clk_core]
# clk_cfg is clk_core divided by two outside the block, with rising edges on every second clk_core edge, so
# both clocks stay related and a crossing is timed over one clk_core period by the edges alone.
create_clock -name clk_cfg -period $cfg_period -waveform [list 0 [expr {$cfg_period / 2}]] [get_ports clk_cfg]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# mode
# scan shift is timed in its own mode, so the functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]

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

# west, modulator streams
set west_budget 305
set_input_delay {*}$outside_core -min 0 [get_ports {mod_valid[*] mod_data[*] mod_user[*]}]
set_input_delay {*}$outside_core -max $west_budget [get_ports {mod_valid[*] mod_data[*] mod_user[*]}]
set_output_delay {*}$outside_core -min 0 [get_ports {mod_ready[*]}]
set_output_delay {*}$outside_core -max $west_budget [get_ports {mod_ready[*]}]

# east, transport
set east_budget 441
set_input_delay {*}$outside_core -min 0 [get_ports {tx_ready[*] tx_slot}]
set_input_delay {*}$outside_core -max $east_budget [get_ports {tx_ready[*] tx_slot}]
set_output_delay {*}$outside_core -min 0 [get_ports {tx_valid[*] tx_data[*]}]
set_output_delay {*}$outside_core -max $east_budget [get_ports {tx_valid[*] tx_data[*]}]

# south, axi4-lite
set south_budget 610
set cfg_inputs [get_ports -filter {direction == input} cfg_*]
set cfg_outputs [get_ports -filter {direction == output} cfg_*]
set_input_delay {*}$outside_cfg -min 0 $cfg_inputs
set_input_delay {*}$outside_cfg -max $south_budget $cfg_inputs
set_output_delay {*}$outside_cfg -min 0 $cfg_outputs
set_output_delay {*}$outside_cfg -max $south_budget $cfg_outputs

# north, resets and test
set core_budget [expr {0.45 * $core_period}]
set cfg_budget [expr {0.45 * $cfg_period}]
set_input_delay {*}$outside_core -min 0 [get_ports {rst_core_n scan_en scan_in[*]}]
set_input_delay {*}$outside_core -max $core_budget [get_ports {rst_core_n scan_en scan_in[*]}]
set_input_delay {*}$outside_cfg -min 0 [get_ports rst_cfg_n]
set_input_delay {*}$outside_cfg -max $cfg_budget [get_ports rst_cfg_n]
set_output_delay {*}$outside_core -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside_core -max $core_budget [get_ports {scan_out[*]}]
