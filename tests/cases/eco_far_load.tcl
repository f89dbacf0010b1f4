# the routed layout with one side load of a net of a worst core_clk setup path moved 1200 um away and routed
# again, so that a driver that has no stronger size sees a long wire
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

# the load is logic whose own paths keep slack to spare, so that it stays off every failing path and the stage's
# stray step leaves it where it stands. It has drive 2 or more because a weaker load breaks the slew limit on its
# own wire back, which limit repair would buffer before setup repair runs.
set path_count 200
set load_reserve 1.0

proc strongest_size {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} { return 0 }
  foreach stronger {16 8 4 3 2} {
    if {[[ord::get_db] findMaster ${family}_$stronger] ne "NULL"} { return $stronger }
  }
  return $size
}

proc output_slack {inst} {
  set slack 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# of the worst core_clk setup paths, the first with such a net
set load ""
foreach path_end [find_timing_paths -path_delay max -path_group core_clk -scenes slow \
    -group_path_count $path_count -endpoint_path_count 1] {
  set on_path {}
  foreach pin [[$path_end path] pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL"} { dict set on_path [$inst getName] 1 }
  }
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
    set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$driver eq "NULL" || $net eq "NULL" || [$driver isDoNotTouch]} continue
    set master [[$driver getMaster] getName]
    if {![regexp {_([0-9]+)$} $master -> size] || [strongest_size $master] > $size} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $on_path [$inst getName]]} continue
      if {[$inst isDoNotTouch] || [$inst isFixed] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      if {![regexp {_([0-9]+)$} [[$inst getMaster] getName] -> load_size] || $load_size < 2} continue
      if {[output_slack $inst] < $load_reserve} continue
      set damaged_net $net
      set load $inst
      break
    }
    if {$load ne ""} break
  }
  if {$load ne ""} break
}
if {$load eq ""} { error "damage: no net of the $path_count worst core_clk paths fits" }
puts [format "damage: path to %s, slack %.3f ns, driver %s %s on %s" [get_full_name [$path_end pin]] \
  [sta::time_sta_ui [$path_end slack]] [$driver getName] [[$driver getMaster] getName] [$damaged_net getName]]

# the load towards the farther side of the core, legalized with the rest of the layout locked
set distance 1200.0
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
puts [format "damage: %s %s moved from %.1f %.1f to %.1f %.1f" [$load getName] [[$load getMaster] getName] \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$moved_x / double($dbu)}] [expr {$moved_y / double($dbu)}]]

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
