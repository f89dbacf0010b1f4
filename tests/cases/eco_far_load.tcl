# the routed layout with one side load of a net of its worst core_clk setup path moved 800 um away and routed
# again, so that the driver sees a long wire which sizing alone cannot drive in time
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
report_worst_slack -max
global_route -start_incremental

# the net of the worst path with the most loads off the path that are plain logic
set path_end [lindex [find_timing_paths -path_delay max -path_group core_clk -scenes slow] 0]
set on_path {}
foreach pin [[$path_end path] pins] {
  dict set on_path [get_full_name [get_cells -of_objects $pin]] 1
}
set side_loads {}
foreach pin [[$path_end path] pins] {
  if {[get_property $pin is_clock] || [get_property $pin direction] ne "output"} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $on_path [$inst getName]]} continue
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    lappend loads $inst
  }
  if {[llength $loads] > [llength $side_loads]} {
    set damaged_net $net
    set side_loads $loads
  }
}
if {![llength $side_loads]} { error "damage: no net of the worst path has a side load" }

# the first side load towards the farther side of the core, legalized with the rest of the layout locked
set load [lindex $side_loads 0]
set distance 800.0
set core [$block getCoreArea]
lassign [$load getLocation] x y
if {$x - [$core xMin] > [$core xMax] - $x} {
  set to [expr {$x - round($distance * $dbu)}]
} else {
  set to [expr {$x + round($distance * $dbu)}]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst eq $load} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
$load setLocation $to $y
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
lassign [$load getLocation] moved_x moved_y
puts [format "damage: %s %s on %s moved from %.1f %.1f to %.1f %.1f" [$load getName] [[$load getMaster] getName] \
  [$damaged_net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
  [expr {$moved_x / double($dbu)}] [expr {$moved_y / double($dbu)}]]

# the nets of the moved cell are routed again
set nets 0
foreach iterm [$load getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr nets
}
puts "damage: $nets nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -droute_time_limit $droute_time_limit -output_drc $flow_dir/09_damaged.drc.rpt -verbose 1
extract_routed 09_damage_after
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -format end
if {$filled} {
  place_fill_cells 09_damaged
  place_metal_fill
}
write_db $flow_dir/09_damaged.odb
