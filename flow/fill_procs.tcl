set fill_rules [file join [file dirname [info script]] fill_rules.json]

# filler cells, then a decap cell in place of each of the two widest, for its Activ; the decap cell that replaces
# the widest is one site narrower, and a one-site fill cell closes the gap
proc place_fill_cells {stage} {
  filler_placement $::fill_masters
  set decap_of [dict create]
  foreach fill [lrange $::fill_masters 0 1] decap $::decap_masters {
    dict set decap_of $fill [[ord::get_db] findMaster $decap]
  }
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_of $master]} {
      $inst swapMaster [dict get $decap_of $master]
    }
  }
  filler_placement $::fill_masters

  # a decap cell's Metal1 can break spacing to the router's wires, so the router's checker judges every decap
  # cell, and those in a marker give way to plain fill cells
  set removed 0
  for {set round 1} {$round <= 3} {incr round} {
    set boxes [router_markers $::flow_dir/$stage.decap_$round.rpt]
    puts "fill: round $round, [llength $boxes] router markers"
    if {![llength $boxes]} break
    set round_removed 0
    foreach inst [$::block getInsts] {
      if {[lsearch -exact $::decap_masters [[$inst getMaster] getName]] < 0} continue
      set box [$inst getBBox]
      foreach marker $boxes {
        lassign $marker x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          odb::dbInst_destroy $inst
          incr round_removed
          break
        }
      }
    }
    if {!$round_removed} {
      puts "fill: [llength $boxes] router markers touch no decap cell"
      break
    }
    incr removed $round_removed
    filler_placement $::fill_masters
  }
  global_connect
  check_placement -verbose

  set decaps 0
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $::decap_masters [[$inst getMaster] getName]] >= 0} { incr decaps }
  }
  puts "fill: $decaps decap cells, $removed given way to fill cells"
}

# marker boxes of the router's checker, in database units
proc router_markers {report} {
  detailed_route -check_only -output_drc $report
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    }
  }
  close $file
  return $boxes
}

# metal fill over the whole outline, then none inside the SRAMs below Metal5, where their own wiring lies under
# partial obstructions, and none near a signal pin, so that the chip's wire can reach it from any side
proc place_metal_fill {} {
  set die [$::block getDieArea]
  density_fill -rules $::fill_rules \
    -area [list 0 0 [expr {[$die xMax] / double($::dbu)}] [expr {[$die yMax] / double($::dbu)}]]

  set keep_out {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend keep_out [list {Metal1 Metal2 Metal3 Metal4} {*}[grown [$inst getBBox] $::fill_sram_margin]]
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    lappend keep_out [list {Metal1 Metal2 Metal3 Metal4 Metal5} {*}[grown [$bterm getBBox] $::fill_pin_margin]]
  }

  # keep-out areas by 100 um column, so that each fill shape meets only the few near it
  set column [expr {100 * $::dbu}]
  set columns [dict create]
  foreach area $keep_out {
    lassign $area layers x0 y0 x1 y1
    for {set index [expr {$x0 / $column}]} {$index <= $x1 / $column} {incr index} {
      dict lappend columns $index $area
    }
  }
  set removed 0
  foreach fill [$::block getFills] {
    set rect [$fill getRect]
    set index [expr {[$rect xMin] / $column}]
    if {![dict exists $columns $index]} continue
    set layer [[$fill getTechLayer] getName]
    foreach area [dict get $columns $index] {
      lassign $area layers x0 y0 x1 y1
      if {[lsearch -exact $layers $layer] >= 0 && [$rect xMax] > $x0 && [$rect xMin] < $x1
          && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  puts "fill: $removed fill shapes removed from the SRAMs and round the pins"

  set die_area [expr {double([$die dx]) * [$die dy]}]
  set fill_area [dict create]
  set fill_count [dict create]
  foreach fill [$::block getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    dict incr fill_area $layer [expr {[$rect dx] * [$rect dy]}]
    dict incr fill_count $layer
  }
  dict for {layer area} $fill_area {
    puts [format "fill: %-9s %6d shapes, %5.2f%% of the outline" $layer [dict get $fill_count $layer] \
      [expr {100.0 * $area / $die_area}]]
  }
}

proc grown {box margin} {
  set grow [expr {round($margin * $::dbu)}]
  list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] \
    [expr {[$box yMax] + $grow}]
}

# every fill shape as layer and corners, sorted, to tell which shapes an edit changed
proc fill_shapes {} {
  set shapes {}
  foreach fill [$::block getFills] {
    set rect [$fill getRect]
    lappend shapes [list [[$fill getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  lsort $shapes
}

proc remove_metal_fill {} {
  foreach fill [$::block getFills] {
    odb::dbFill_destroy $fill
  }
}
