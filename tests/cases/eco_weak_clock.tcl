# the routed layout with the leaf clock buffer of longest wire set to sg13g2_buf_1 and its nets routed again, so
# that its registers' clock pins see a transition over the ECO stage's clock target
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
global_route -start_incremental

# a leaf buffer drives registers only
set weak_master sg13g2_buf_1
set leaf ""
set longest 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size] || $size < 2} continue
  set out [$inst findITerm X]
  set net [$out getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || ![sta::is_clock [sta::find_pin [$inst getName]/X]]} continue
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} { set registers 0 }
  }
  if {!$registers} continue
  set length [[$net getWire] getLength]
  if {$length > $longest} {
    set longest $length
    set leaf $inst
  }
}
if {$leaf eq ""} { error "damage: no leaf clock buffer" }
set from [[$leaf getMaster] getName]
set kept [$leaf isDoNotTouch]
$leaf setDoNotTouch 0
$leaf swapMaster [[ord::get_db] findMaster $weak_master]
$leaf setDoNotTouch $kept
puts [format "damage: %s from %s to %s, %.1f um of wire to %d pins" [$leaf getName] $from $weak_master \
  [expr {$longest / double($dbu)}] [llength [[[$leaf findITerm X] getNet] getITerms]]]

# the smaller cell is legalized with the rest of the layout locked, and its nets are routed again
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || $inst eq $leaf} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
foreach name {A X} {
  set net [[$leaf findITerm $name] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -droute_time_limit $droute_time_limit -output_drc $flow_dir/09_damaged.drc.rpt -verbose 1
extract_routed 09_damage_after
report_worst_slack -max
report_worst_slack -min
if {$filled} {
  place_fill_cells 09_damaged
  place_metal_fill
}
write_db $flow_dir/09_damaged.odb
