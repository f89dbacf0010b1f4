set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/fill_procs.tcl
set start_time [clock seconds]
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# repairs, of limits, setup and hold, and the moves of setup repair; ECO_REPAIRS and ECO_SETUP_MOVES narrow them
# so that a test can see the stage fail without one
set repairs {limits setup hold}
if {[info exists ::env(ECO_REPAIRS)]} { set repairs $::env(ECO_REPAIRS) }
set setup_moves sizeup,buffer
if {[info exists ::env(ECO_SETUP_MOVES)]} { set setup_moves $::env(ECO_SETUP_MOVES) }

# hold is mended on extracted wires without the flow's margin for estimated wires, because repair also pads
# ends that meet its margin narrowly, which would add cells all over a layout that only has one miss
set eco_hold_margin 0.0

# design repair aims this far (percent) under the slew limit, since the fill that follows raised a repaired net's
# transition by 7%
set eco_slew_margin 10

# a load that broke the slew limit this far (um) from its driver after design repair gets a buffer halfway,
# because sizing the driver cannot make a long wire fast
set far_load_distance 400.0
set far_load_buffer sg13g2_buf_4

# clock nets are sized until their slowest load transition on extracted wires is within this target (ns), which
# keeps 0.03 ns of the SDC's limit on clock paths for the rerouting and the fill that follow; on a layout without
# fill a clock net over the target starts the sizing, and on a filled one, whose fill is counted, only a clock net
# over the SDC's limit does
set eco_clock_slew_target 0.22
set eco_clock_slew_limit 0.25

# a cell of a failing setup path that stands this far (um) outside the box of its nets' other pins was placed astray
set stray_distance 50.0

set tech [ord::get_db_tech]
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set lef_via_ohms {}
foreach {layer ohms} $via_ohms {
  dict set lef_via_ohms $layer [[$tech findLayer $layer] getResistance]
}

proc extract_routed {name} {
  foreach {layer ohms} $::via_ohms { [$::tech findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $::flow_dir/$name.spef
  foreach {corner scale} $::corner_capacitance {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::flow_dir/$name.spef > $::flow_dir/$name.$corner.spef
    read_spef -corner $corner $::flow_dir/$name.$corner.spef
    file delete $::flow_dir/$name.$corner.spef
  }
  file delete $::flow_dir/$name.spef
  dict for {layer ohms} $::lef_via_ohms { [$::tech findLayer $layer] setResistance $ohms }
}

proc eco_timing {} {
  set summary {}
  foreach kind {max min} {
    dict set summary $kind [sta::worst_slack -$kind]
    dict set summary $kind,total [sta::total_negative_slack -$kind]
    foreach corner $::corners {
      dict set summary $kind,$corner [sta::worst_slack -$kind -scene $corner]
    }
  }
  set lifted [lift_ties]
  set violators [dict create slew [limit_violators max_slew [sta::max_slew_violation_count]]]
  restore_ties $lifted
  dict set violators capacitance [limit_violators max_capacitance [sta::max_capacitance_violation_count]]
  dict set violators fanout [limit_violators max_fanout [sta::max_fanout_violation_count]]
  dict for {limit pins} $violators {
    set clock_pins 0
    foreach name $pins {
      if {[sta::is_clock [sta::find_pin $name]]} { incr clock_pins }
    }
    dict set summary $limit [llength $pins]
    dict set summary $limit,clock $clock_pins
    dict set summary $limit,pins $pins
  }
  dict set summary clock_nets [expr {[llength [clock_net_slews $::eco_clock_slew_target]] / 2}]
  dict set summary clock_nets_over_limit [expr {[llength [clock_net_slews $::eco_clock_slew_limit]] / 2}]
  return $summary
}

# pins over a limit as the timer lists them, which must be as many as it counts
proc limit_violators {check count} {
  with_output_to_variable text [list report_check_types -$check -violators -no_line_splits]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> pin]} { lappend pins $pin }
  }
  if {[llength $pins] != $count} {
    error "eco: [llength $pins] $check violators read of $count"
  }
  return $pins
}

# design repair does not touch clock nets, so their violations of the limits start none; a clock net over the
# clock target, or on a filled layout over the limit, starts the sizing of clock buffers instead
proc repairs_needed {timing} {
  set limits 0
  foreach limit {slew capacitance fanout} {
    incr limits [expr {[dict get $timing $limit] - [dict get $timing $limit,clock]}]
  }
  return [dict create \
    limits [expr {"limits" in $::repairs && $limits > 0}] \
    clock [expr {"limits" in $::repairs && [dict get $timing [expr {$::filled ? "clock_nets_over_limit" : "clock_nets"}]] > 0}] \
    setup [expr {"setup" in $::repairs && [dict get $timing max] < 0.0}] \
    hold [expr {"hold" in $::repairs && [dict get $timing min] < 0.0}]]
}

proc report_eco_timing {when summary} {
  foreach {kind check} {max setup min hold} {
    set line [format "eco: %s %-5s worst %7.3f ns" $when $check [dict get $summary $kind]]
    foreach corner $::corners {
      append line [format ", %s %7.3f ns" $corner [dict get $summary $kind,$corner]]
    }
    append line [format ", total %.3f ns" [dict get $summary $kind,total]]
    puts $line
  }
  puts [format "eco: %s limits slew %d, capacitance %d, fanout %d violations, %d, %d and %d of them on clock nets" \
    $when [dict get $summary slew] [dict get $summary capacitance] [dict get $summary fanout] \
    [dict get $summary slew,clock] [dict get $summary capacitance,clock] [dict get $summary fanout,clock]]
  puts [format "eco: %s %d clock nets over %.2f ns, %d over %.2f ns" $when [dict get $summary clock_nets] \
    $::eco_clock_slew_target [dict get $summary clock_nets_over_limit] $::eco_clock_slew_limit]
}

proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    lappend nets $net
  }
  return $nets
}

proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# cells of failing setup paths far outside the box of their nets' other pins, each with the median of those pins
proc stray_cells {} {
  set strays {}
  set seen {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[sta::is_clock $pin]} continue
      set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      if {[$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [$other getAvgXY] found x y
          if {!$found} continue
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set outside [expr {max([lindex $xs 0] - $x, $x - [lindex $xs end], 0) \
        + max([lindex $ys 0] - $y, $y - [lindex $ys end], 0)}]
      if {$outside <= $::stray_distance * $::dbu} continue
      set middle [expr {[llength $xs] / 2}]
      dict set strays [$inst getName] [list [expr {[lindex $xs $middle] - ($x - [$box xMin])}] \
        [expr {[lindex $ys $middle] - ($y - [$box yMin])}]]
    }
  }
  return $strays
}

# one line of names and values for scripts: counts first, then slacks in ns, the clock nets over the clock target
# and the run time
set summary_counts {resized buffers hold_cells removed moved rerouted router_violations antenna_violations}

proc report_summary {counts before after} {
  set line "eco: summary"
  foreach name $::summary_counts {
    append line " $name [dict get $counts $name]"
  }
  foreach {kind check} {max setup min hold} {
    foreach {when timing} [list before $before after $after] {
      append line [format " %s_worst_%s %.3f %s_total_%s %.3f" $check $when [dict get $timing $kind] \
        $check $when [dict get $timing $kind,total]]
    }
  }
  append line [format " clock_nets_before %d clock_nets_after %d" [dict get $before clock_nets] \
    [dict get $after clock_nets]]
  append line " seconds [expr {[clock seconds] - $::start_time}]"
  puts $line
}

proc pass_through {} {
  file copy -force $::env(FLOW_FROM) $::flow_dir/09_eco.odb
  file mtime $::flow_dir/09_eco.odb [clock seconds]
  puts "eco: no change"
  set counts {}
  foreach name $::summary_counts { dict set counts $name 0 }
  report_summary $counts $::before $::before
  puts [format "eco: %d s" [expr {[clock seconds] - $::start_time}]]
  exit 0
}

set filled [expr {[llength [$block getFills]] > 0}]
extract_routed 09_eco_before
set before [eco_timing]
report_eco_timing before $before
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

set needed [repairs_needed $before]
if {![dict get $needed limits] && ![dict get $needed clock] && ![dict get $needed setup] && ![dict get $needed hold]} {
  pass_through
}

# a filled layout gives up its fill and filler cells for the edits and gets them back once routed, so that the
# fill changes only round the new wires and cells
if {$filled} {
  set fill_before [fill_shapes]
  remove_metal_fill
  remove_fillers
}

set cells_before [cell_snapshot]
set router_violations 0

# sizing and buffering cannot win back the wires of a cell placed far from its nets, so such cells of failing
# setup paths are put back among their nets and routed first, and repair then sees their new wires extracted
set strays {}
if {[dict get $needed setup]} {
  set strays [stray_cells]
}
set stray_nets {}
if {[dict size $strays]} {
  global_route -start_incremental
  set stray_from {}
  dict for {name location} $strays {
    set inst [$block findInst $name]
    dict set stray_from $name [$inst getLocation]
    $inst setLocation {*}$location
  }
  legalize $strays
  dict for {name location} $strays {
    set inst [$block findInst $name]
    puts [format "eco: stray %s %s moved from %.1f %.1f to %.1f %.1f" $name [[$inst getMaster] getName] \
      {*}[lmap value [concat [dict get $stray_from $name] [$inst getLocation]] {expr {$value / double($dbu)}}]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend stray_nets [$net getName]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
    -droute_time_limit $droute_time_limit -output_drc $flow_dir/09_eco.strays.drc.rpt -verbose 1
  set drc_file [open $flow_dir/09_eco.strays.drc.rpt]
  incr router_violations [regexp -all -line {^\s*violation type} [read $drc_file]]
  close $drc_file

  extract_routed 09_eco_strays
  set strays_placed [eco_timing]
  report_eco_timing "strays placed" $strays_placed
  set needed [repairs_needed $strays_placed]
}

set cells_placed [cell_snapshot]
set pins_placed {}
foreach net [signal_nets] {
  dict set pins_placed [$net getName] [net_pins $net]
}

global_route -start_incremental
if {[dict get $needed clock]} {
  size_clock_drivers "eco: clock nets" $eco_clock_slew_target 0
}
if {[dict get $needed limits]} {
  repair_design_all_nets -slew_margin $eco_slew_margin
  set far_loads 0
  foreach name [dict get $before slew,pins] {
    if {[sta::is_clock [sta::find_pin $name]]} continue
    lassign [split $name /] inst_name pin_name
    set load [[$block findInst $inst_name] findITerm $pin_name]
    if {$load eq "NULL"} continue
    set driver ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [$load getAvgXY] found load_x load_y
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
    if {$distance < $far_load_distance} continue
    set location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $far_load_buffer -load_pins [get_pins $name] -location $location \
      -buffer_name far_load -net_name far_load_net
    puts [format "eco: far load %s, %.1f um from %s, buffered at %.1f %.1f" $name $distance \
      [[$driver getInst] getName] {*}$location]
    incr far_loads
  }
  puts "eco: $far_loads far loads buffered"
}
# cells that stay keep their size and place, so that only new and larger cells need room
if {[dict get $needed setup]} {
  repair_timing -setup -setup_margin $setup_margin -sequence $setup_moves -skip_size_down
}
set cells_setup [cell_snapshot]

if {"hold" in $repairs && [sta::worst_slack -min] < 0.0} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
global_connect

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_placed $name] || [dict get $cells_placed $name] ne [cell_state $inst]} {
    dict set touched $name 1
  }
}
legalize $touched

set cells_after [cell_snapshot]
set inserted {}
set hold_cells {}
set resized {}
set moved {}
set removed {}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    if {[dict exists $cells_setup $name]} {
      lappend inserted $name
    } else {
      lappend hold_cells $name
    }
    continue
  }
  lassign [dict get $cells_before $name] master location orient
  if {[lindex $state 0] ne $master} {
    lappend resized $name
  } elseif {[lrange $state 1 2] ne [list $location $orient]} {
    lappend moved $name
  }
}
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name]} { lappend removed $name }
}
set report [open $flow_dir/09_eco.changes.rpt w]
foreach name $inserted { puts $report "inserted $name [lindex [dict get $cells_after $name] 0]" }
foreach name $hold_cells { puts $report "hold     $name [lindex [dict get $cells_after $name] 0]" }
foreach name $resized { puts $report "resized  $name [lindex [dict get $cells_before $name] 0] [lindex [dict get $cells_after $name] 0]" }
foreach name $moved { puts $report "moved    $name" }
foreach name $removed { puts $report "removed  $name [lindex [dict get $cells_before $name] 0]" }

set reroute {}
foreach net [signal_nets] {
  set name [$net getName]
  set changed [expr {![dict exists $pins_placed $name] || [dict get $pins_placed $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend reroute $name
}
set rerouted [lsort -unique [concat $stray_nets $reroute]]
foreach name $rerouted { puts $report "rerouted $name" }
close $report
set counts [dict create resized [llength $resized] buffers [llength $inserted] hold_cells [llength $hold_cells] \
  removed [llength $removed] moved [llength $moved] rerouted [llength $rerouted]]
set changes [format \
  "eco: %d buffers inserted, %d hold cells added, %d removed, %d cells resized, %d moved, %d nets rerouted" \
  [llength $inserted] [llength $hold_cells] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted]]
puts $changes

if {[llength $inserted] + [llength $hold_cells] + [llength $removed] + [llength $resized] + [llength $moved] \
    + [llength $rerouted] == 0} {
  pass_through
}

global_route -end_incremental
detailed_route -bottom_routing_layer $min_route_layer -top_routing_layer $max_route_layer \
  -droute_time_limit $droute_time_limit -output_drc $flow_dir/09_eco.drc.rpt -verbose 1
set drc_file [open $flow_dir/09_eco.drc.rpt]
incr router_violations [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
set antenna_violations [check_antennas -report_file $flow_dir/09_eco.antenna.rpt]
if {$filled} {
  place_fill_cells 09_eco
  place_metal_fill
  set kept 0
  set before_shapes [dict create]
  foreach shape $fill_before { dict set before_shapes $shape 1 }
  set fill_after [fill_shapes]
  foreach shape $fill_after {
    if {[dict exists $before_shapes $shape]} { incr kept }
  }
  puts [format "eco: fill %d shapes kept, %d removed, %d added" $kept [expr {[llength $fill_before] - $kept}] \
    [expr {[llength $fill_after] - $kept}]]
  incr router_violations [llength [router_markers $flow_dir/09_eco.fill.drc.rpt]]
}
save_stage 09_eco

extract_routed 09_eco_after
set after [eco_timing]
report_eco_timing before $before
report_eco_timing after $after
puts $changes
puts "eco: router violations $router_violations"
puts "eco: antenna violations $antenna_violations"
dict set counts router_violations $router_violations
dict set counts antenna_violations $antenna_violations
report_design_area
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $flow_dir/09_eco.setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $flow_dir/09_eco.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/09_eco.drv.rpt
report_summary $counts $before $after
puts [format "eco: %d s" [expr {[clock seconds] - $start_time}]]
