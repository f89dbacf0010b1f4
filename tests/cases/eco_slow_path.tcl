# the routed layout with the cells of its worst core_clk setup paths at their weakest drive, routed again,
# which the ECO stage must bring back to positive slack and route clean
set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/../eco/extract.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
extract_routed 09_damage_before
report_worst_slack -max
global_route -start_incremental

# timed on extracted wires as the stage times, because the global routes' estimate takes other paths for the worst
set goal -0.2
set max_rounds 60

# each round weakens the cells of the worst path that still has one to weaken, down to its launching flop
proc weaken_path {path_end downsized} {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin is_clock]} break
    set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $downsized [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive] || $drive == 1} continue
    set weakest [[ord::get_db] findMaster ${family}_1]
    if {$weakest eq "NULL" || [$weakest getWidth] > [[$inst getMaster] getWidth]} continue
    replace_cell [get_cells [$inst getName]] [get_lib_cells */${family}_1]
    dict set downsized [$inst getName] "$master ${family}_1"
  }
  return $downsized
}

set downsized {}
set rounds 0
while {[sta::worst_slack -max -scene slow] > $goal && $rounds < $max_rounds} {
  incr rounds
  set count [dict size $downsized]
  foreach path_end [find_timing_paths -path_delay max -path_group core_clk -scenes slow \
      -group_path_count 200 -endpoint_path_count 1] {
    set downsized [weaken_path $path_end $downsized]
    if {[dict size $downsized] > $count} break
  }
  if {[dict size $downsized] == $count} break
}
report_worst_slack -max
if {[sta::worst_slack -max -scene slow] > $goal} {
  error "damage: setup slack stays above $goal ns with [dict size $downsized] cells weakened"
}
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
puts "damage: [dict size $downsized] cells at their weakest drive in $rounds rounds, $nets nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -droute_time_limit $droute_time_limit -output_drc $flow_dir/09_damaged.drc.rpt -verbose 1
extract_routed 09_damage_after
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -format end
write_db $flow_dir/09_damaged.odb
