# l2t_slice: the specification's limits for the level-2 trigger slice
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 32,000 cells; the ceiling is twice that
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode: functional and ring load at speed, scan shift at 25 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "ring"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "ring_clk"
modes = ["ring"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# event stream from the hit receiver, which abuts the west edge
[[timing.port]]
name = "ev_*"
modes = ["func", "ring"]
input_ns = [0.0, 3.0]

# trigger record to the decision merger across the die
[[timing.port]]
name = "rec_*"
modes = ["func", "ring"]
output_ns = [0.0, 3.75]
load_ff = 20

# register ring between stacked slices
[[timing.port]]
name = "ring_in"
modes = ["ring"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = "ring_out"
modes = ["ring"]
output_pct = [0.0, 45.0]

# every port in scan shift, at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# lanes: 4, 8 or 16 (FIGURE mac_lanes)
[[goal]]
figure = "bench_mac_lanes"
min = 4
max = 16

# throughput: one event every 4096/lanes + 64 cycles (FIGURE event_interval_cycles)
[[goal]]
figure = "event_interval_excess_cycles"
value = "bench_event_interval_cycles - (4096 / bench_mac_lanes + 64)"
max = 0

# fixed latency: at most 4096/lanes + 160 cycles (FIGURE latency_cycles)
[[goal]]
figure = "latency_excess_cycles"
value = "bench_max_latency_cycles - (4096 / bench_mac_lanes + 160)"
max = 0

# the same latency in every run: empty, typical, overflowing and workload
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# outline at RTL freeze: 50% utilization of the frozen design's routed cells (1,071,937 um2) and
# SRAMs (348,421 um2) gives a 2:1 core of about 2384 x 1191 um, with the die margins around it
[[goal]]
figure = "die_area_um2"
max = 2870000
