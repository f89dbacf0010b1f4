set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl

# layers and capacity
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $flow_dir/08_global_route.congestion.rpt -verbose

# timing on the global routes, before repair
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# repair on the global routes
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin -max_utilization $route_max_utilization
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp
global_connect
check_antennas -report_file $flow_dir/08_global_route.antenna.rpt

# timing after repair
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $flow_dir/08_global_route.setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $flow_dir/08_global_route.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/08_global_route.drv.rpt

save_stage 08_global_route
