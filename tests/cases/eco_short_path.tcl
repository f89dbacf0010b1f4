# the routed layout with a delay cell put ahead of one register's clock pin, so that the register captures late
# and its shortest input paths miss hold, which the ECO stage must pad back to positive hold slack
set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/../../flow/setup.tcl
source [file dirname [info script]]/../eco/extract.tcl
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer
# a filled layout gives up its fill and filler cells for the damage, as the ECO stage does for its edits, and
# gets them back before it is written, so that the stage meets a filled layout
source [file dirname [info script]]/../../flow/fill_procs.tcl
set filled [expr {[llength [$block getFills]] > 0}]
if {$filled} {
  remove_metal_fill
  remove_fillers
}
extract_routed 09_damage_before
report_worst_slack -min
global_route -start_incremental

set delay_cell sg13g2_dlygate4sd3_1
set setup_reserve 1.5

# of the registers closest to a hold miss at the fast corner, the first whose own paths can take the later clock
set register ""
foreach path_end [find_timing_paths -path_delay min -path_group core_clk -scenes fast \
    -group_path_count 200 -endpoint_path_count 1] {
  set pin [$path_end pin]
  set name [get_full_name [get_cells -of_objects $pin]]
  set master [[$block findInst $name] getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[get_pins -quiet $name/Q] eq "" || [get_property [get_pins $name/Q] slack_max] < $setup_reserve} continue
  set register $name
  set hold_slack [sta::time_sta_ui [$path_end slack]]
  break
}
if {$register eq ""} { error "damage: no register near a hold miss has $setup_reserve ns of setup to give" }
puts [format "damage: %s, hold slack %.3f ns at %s" $register $hold_slack [get_full_name $pin]]

set clock_pin [get_pins $register/CLK]
set old_net [[[$block findInst $register] findITerm CLK] getNet]

# the cell is dont_touch, as a skew cell placed on purpose would be, so that repair pads the data paths
set buffer [insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -buffer_name late_clock \
  -net_name late_clock_net]
set_dont_touch $buffer
global_connect
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [$inst getName] eq [get_full_name $buffer]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# the clock net that lost the register is routed again, the new one for the first time
if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
puts "damage: [get_full_name $buffer] $delay_cell ahead of $register/CLK, [$old_net getName] routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -droute_time_limit $droute_time_limit -output_drc $flow_dir/09_damaged.drc.rpt -verbose 1
extract_routed 09_damage_after
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -to [get_cells $register] -format end
if {$filled} {
  place_fill_cells 09_damaged
  place_metal_fill
}
write_db $flow_dir/09_damaged.odb
