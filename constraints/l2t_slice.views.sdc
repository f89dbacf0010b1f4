# core clock
# the models come out the same at either speed grade's period, so one pair serves both
create_clock -name core_clk -period 7.5 [get_ports core_clk]

# ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# latency from the routed trees
set_propagated_clock [all_clocks]

# test control
# test_mode is held low outside scan test, and scan_en stays free so that the models keep the scan ports' arcs
set_case_analysis 0 [get_ports test_mode]

# drivers, loads and margins
# none are set, because the top applies its own to the models' arcs and would count any given here twice
# (a driving cell on a clock port goes into every arc)
