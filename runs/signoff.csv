name,figure,value
l2t_slice,bench_event_interval_cycles,1088
l2t_slice,bench_latency_cycles,1160
l2t_slice,bench_mac_lanes,4
l2t_slice,cell_area_um2,1.12528e+06
l2t_slice,core_area_um2,2.83825e+06
l2t_slice,die_area_um2,2.86777e+06
l2t_slice,event_interval_excess_cycles,0
l2t_slice,excepted_endpoints,2100
l2t_slice,exceptions,22
l2t_slice,hold_slack_ns,0.037819
l2t_slice,latency_excess_cycles,-24
l2t_slice,latency_spread_cycles,0
l2t_slice,max_delays_ns,47.5
l2t_slice,period_ns,7.5
l2t_slice,power_mw,8.15458
l2t_slice,setup_slack_ns,1.21663
l2t_slice,synth_cells,53447
l2t_slice,timed_endpoints,64165
l2t_slice,wire_length_um,4.65149e+06
l2t_slice_150,bench_event_interval_cycles,1088
l2t_slice_150,bench_latency_cycles,1160
l2t_slice_150,bench_mac_lanes,4
l2t_slice_150,cell_area_um2,1.12528e+06
l2t_slice_150,core_area_um2,2.83825e+06
l2t_slice_150,die_area_um2,2.86777e+06
l2t_slice_150,event_interval_excess_cycles,0
l2t_slice_150,excepted_endpoints,2100
l2t_slice_150,exceptions,22
l2t_slice_150,hold_slack_ns,0.037819
l2t_slice_150,latency_excess_cycles,-24
l2t_slice_150,latency_spread_cycles,0
l2t_slice_150,max_delays_ns,46.666
l2t_slice_150,period_ns,6.666
l2t_slice_150,power_mw,9.1172
l2t_slice_150,setup_slack_ns,0.382626
l2t_slice_150,synth_cells,53447
l2t_slice_150,timed_endpoints,64165
l2t_slice_150,wire_length_um,4.65149e+06
