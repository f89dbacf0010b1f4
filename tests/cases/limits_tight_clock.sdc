# a clock-path transition limit below the routed clock tree's transitions, read after a mode's SDC, on which
# make check-limits must fail
set_max_transition -clock_path 0.15 [all_clocks]
