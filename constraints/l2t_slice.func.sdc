# core clock
# the speed grade's PERIOD, or 7.5 ns (133 MHz) when it is not set
set core_period [expr {[info exists ::PERIOD] ? $::PERIOD : 7.5}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# transition and fanout, equal to the flow's
set_max_transition 0.59 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]
set_max_fanout 8 [current_design]

# test control
# test_mode and scan_en are held low by the chip in functional operation
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# the ring clock is stopped in this mode, so the ring node and its ports are timed in ring mode only
set_case_analysis 0 [get_ports ring_clk]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {rec_data[*] rec_valid rec_start rec_end}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# event stream, west edge
set event_ports [get_ports {ev_data[*] ev_valid ev_start ev_end}]
set_input_delay {*}$core -max 3.0 $event_ports
set_input_delay {*}$core -min 0.0 $event_ports

# trigger record, east edge
set record_ports [get_ports {rec_data[*] rec_valid rec_start rec_end}]
set_output_delay {*}$core -max 3.75 $record_ports
set_output_delay {*}$core -min 0.0 $record_ports

# scan ports
# scan_in is held low by the chip outside scan test
set_case_analysis 0 [get_ports {scan_in[*]}]
# scan_out and ring_out are not read in this mode, and keep the shift budget against the core clock
set static_outputs [get_ports {scan_out[*] ring_out}]
set_output_delay {*}$core -max 3.0 $static_outputs
set_output_delay {*}$core -min 0.0 $static_outputs

# asynchronous resets
# both resets assert asynchronously and are released by their reset_sync, so only a bound is kept. It counts from
# the clock edge at the clock pin, latency included, as the Liberty models' recovery arcs do, and it ends at the
# clocked checks alone, because the bypass muxes that test_mode blocks would otherwise become endpoints.
set reset_ports [get_ports {core_rst_n ring_rst_n}]
set_max_delay -from $reset_ports -to [all_clocks] $core_period
set_false_path -hold -from $reset_ports
