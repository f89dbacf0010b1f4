set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -droute_time_limit $droute_time_limit -output_drc $flow_dir/09_detail_route.drc.rpt -verbose 1

save_stage 09_detail_route
