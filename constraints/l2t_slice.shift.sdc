# scan clocks, both ports at 25 MHz under their own names
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# transition and fanout, equal to the flow's
set_max_transition 0.59 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]
set_max_fanout 8 [current_design]

# test control
# test_mode is held high for the whole test, which bypasses the reset synchronizers and blocks SRAM writes
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that both shift and capture are timed

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rec_data[*] rec_valid rec_start rec_end}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# every port at 40% of the shift period
set core_inputs [get_ports {ev_data[*] ev_valid ev_start ev_end scan_en
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {rec_data[*] rec_valid rec_start rec_end
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set ring_inputs [get_ports {ring_in scan_in[8]}]
set ring_outputs [get_ports {ring_out scan_out[8]}]
set_input_delay {*}$ring -max 16.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 16.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# clock domain crossings
# no chain crosses between the two clocks, and the tester gives their edges no fixed phase, so functional
# paths between them in capture keep only a bound of one shift period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] 40.0
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] 40.0
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# resets
# test_mode hands the resets straight to every flop, so they are timed as asynchronous inputs within a period
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_ports 40.0
set_false_path -hold -from $reset_ports
