# the routed layout with the cells of its worst core_clk setup paths at their weakest drive, routed again,
# which the ECO stage must bring back to positive slack and route clean
set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/../../flow/setup.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
estimate_parasitics -global_routing
report_worst_slack -max
global_route -start_incremental

# the worst path down to its launching flop, again until setup fails by 0.2 ns
set downsized {}
set rounds 0
while {[sta::worst_slack -max -scene slow] > -0.2 && $rounds < 20} {
  incr rounds
  set path_end [lindex [find_timing_paths -path_delay max -path_group core_clk -scenes slow] 0]
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_clock]} break
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $downsized [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive] || $drive == 1} continue
    set weakest [[ord::get_db] findMaster ${family}_1]
    if {$weakest eq "NULL" || [$weakest getWidth] > [[$inst getMaster] getWidth]} continue
    replace_cell [get_cells [$inst getName]] [get_lib_cells */${family}_1]
    dict set downsized [$inst getName] "$master ${family}_1"
  }
}
report_worst_slack -max
set changed_nets {}
dict for {name change} $downsized {
  puts "damage: $name $change"
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend changed_nets [[$iterm getNet] getName] }
  }
}

# the nets of the changed cells are routed again
set nets 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr nets
}
puts "damage: [dict size $downsized] cells at their weakest drive, $nets nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -droute_time_limit $droute_time_limit -output_drc $flow_dir/09_damaged.drc.rpt -verbose 1
write_db $flow_dir/09_damaged.odb
