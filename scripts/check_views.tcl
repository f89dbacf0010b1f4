# openroad -exit scripts/check_views.tcl, with DEF naming the final layout, LEF its abstract and PINS its pin order file
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(DEF)
read_lef -library $::env(LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set abstract [[ord::get_db] findMaster [$block getName]]
set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set failures 0
proc result {name ok text} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }
proc shape {layer box} {
  list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc show {shapes} {
  join [lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    format "%s (%s %s) (%s %s)" $layer [um $x0] [um $y0] [um $x1] [um $y1]
  }] ", "
}
if {$abstract eq "NULL"} {
  error "$::env(LEF) holds no macro [$block getName]"
}

# area of the union of rectangles {x0 y0 x1 y1}, in dbu squared
proc union_area {rects} {
  set ys {}
  foreach rect $rects {
    lappend ys [lindex $rect 1] [lindex $rect 3]
  }
  set ys [lsort -integer -unique $ys]
  set area 0
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$ry0 <= $y0 && $ry1 >= $y1} {
        lappend spans [list $rx0 $rx1]
      }
    }
    set end -1e18
    set width 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      set sx0 [expr {max($sx0, $end)}]
      if {$sx1 > $sx0} {
        set width [expr {$width + $sx1 - $sx0}]
        set end $sx1
      }
    }
    set area [expr {$area + $width * ($y1 - $y0)}]
  }
  return $area
}

# outline
set width [$abstract getWidth]
set height [$abstract getHeight]
result outline [expr {$width == [$die dx] && $height == [$die dy]}] \
  "LEF [um $width] x [um $height] um, DEF [um [$die dx]] x [um [$die dy]] um"

# shapes of every pin in the DEF, moved to the outline's origin
set def_pins {}
set def_supplies {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [shape [[$box getTechLayer] getName] $box] layer x0 y0 x1 y1
      lappend shapes [list $layer [expr {$x0 - [$die xMin]}] [expr {$y0 - [$die yMin]}] \
        [expr {$x1 - [$die xMin]}] [expr {$y1 - [$die yMin]}]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set def_supplies [$bterm getName] [list [$bterm getSigType] [lsort $shapes]]
  } else {
    dict set def_pins [$bterm getName] [lsort $shapes]
  }
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$abstract getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape [[$box getTechLayer] getName] $box]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] [list [$mterm getSigType] [lsort $shapes]]
  } else {
    dict set lef_pins [$mterm getName] [lsort $shapes]
  }
}

# signal pins: the same name, layer and rectangle as in the DEF, one shape each
set problems {}
dict for {name shapes} $def_pins {
  if {![dict exists $lef_pins $name]} {
    lappend problems "$name missing"
  } elseif {[llength $shapes] != 1 || [dict get $lef_pins $name] ne $shapes} {
    lappend problems "$name: DEF [show $shapes], LEF [show [dict get $lef_pins $name]]"
  }
}
dict for {name shapes} $lef_pins {
  if {![dict exists $def_pins $name]} {
    lappend problems "$name not in the DEF"
  }
}
result pins [expr {![llength $problems]}] \
  "[dict size $lef_pins] signal pins in the LEF, [dict size $def_pins] in the DEF[join [linsert [lrange $problems 0 9] 0 {}] {; }]"

# supply pins: the DEF's straps, on TopMetal1 alone
set problems {}
if {![dict size $def_supplies]} {
  lappend problems "no supply pins in the DEF"
}
dict for {name supply} $def_supplies {
  if {![dict exists $lef_supplies $name]} {
    lappend problems "$name missing"
  } elseif {[dict get $lef_supplies $name] ne $supply} {
    lappend problems "$name differs from the DEF"
  }
}
dict for {name supply} $lef_supplies {
  if {![dict exists $def_supplies $name]} {
    lappend problems "$name not in the DEF"
  }
  foreach shape [lindex $supply 1] {
    if {[lindex $shape 0] ne "TopMetal1"} {
      lappend problems "$name on [lindex $shape 0]"
    }
  }
}
result supplies [expr {![llength $problems]}] [join [concat \
  [lmap {name supply} $lef_supplies { format "%s %s %d shapes" $name [lindex $supply 0] [llength [lindex $supply 1]] }] \
  $problems] {, }]

# obstructions: Metal1 to TopMetal1 covered except within the layer's spacing of a pin, and no pin covered
set obstructions {}
foreach box [$abstract getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set problems {}
set outline [list 0 0 [$die dx] [$die dy]]
set full [union_area [list $outline]]
foreach layer [dict keys $obstructions] {
  if {$layer ni $obstructed_layers} {
    lappend problems "obstruction on $layer"
  }
}
foreach layer $obstructed_layers {
  if {![dict exists $obstructions $layer]} {
    lappend problems "$layer open"
    continue
  }
  set rects [dict get $obstructions $layer]
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  set openings {}
  set pin_area 0
  set pin_rects {}
  dict for {name shapes} [dict merge $def_pins [dict map {name supply} $def_supplies { lindex $supply 1 }]] {
    foreach shape $shapes {
      lassign $shape pin_layer x0 y0 x1 y1
      if {$pin_layer ne $layer} continue
      lappend openings [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
      lappend pin_rects [list $x0 $y0 $x1 $y1]
    }
  }
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$x0 < 0 || $y0 < 0 || $x1 > [$die dx] || $y1 > [$die dy]} {
      lappend problems "$layer obstruction outside the outline"
      break
    }
  }
  set covered [union_area [concat $rects $openings]]
  set clipped [union_area [lmap rect [concat $rects $openings] {
    lassign $rect x0 y0 x1 y1
    list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, [$die dx])}] [expr {min($y1, [$die dy])}]
  }]]
  if {$clipped < $full} {
    lappend problems [format "%s open on %.1f um2 away from the pins" $layer [expr {($full - $clipped) / double($dbu * $dbu)}]]
  }
  set overlap [expr {[union_area $rects] + [union_area $pin_rects] - [union_area [concat $rects $pin_rects]]}]
  if {$overlap > 0} {
    lappend problems [format "%s obstruction over pins, %.3f um2" $layer [expr {$overlap / double($dbu * $dbu)}]]
  }
}
result obstructions [expr {![llength $problems]}] \
  "layers [lsort [dict keys $obstructions]][join [linsert $problems 0 {}] {; }]"

# TopMetal2 belongs to the chip
set top_shapes 0
foreach {name shapes} [concat $lef_pins [join [lmap {name supply} $lef_supplies { list $name [lindex $supply 1] }]]] {
  foreach shape $shapes {
    if {[lindex $shape 0] in {TopVia2 TopMetal2}} {
      incr top_shapes
    }
  }
}
foreach layer {TopVia2 TopMetal2} {
  if {[dict exists $obstructions $layer]} {
    incr top_shapes [llength [dict get $obstructions $layer]]
  }
}
result topmetal2 [expr {$top_shapes == 0}] "$top_shapes shapes on TopVia2 or TopMetal2"

# pin order file: every signal pin once, edges west, north, east, south, each from its low end
set expected {}
dict for {name shapes} $def_pins {
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  if {$x0 == 0} {
    set edge west
    set at [expr {($y0 + $y1) / 2.0}]
  } elseif {$x1 == [$die dx]} {
    set edge east
    set at [expr {($y0 + $y1) / 2.0}]
  } elseif {$y1 == [$die dy]} {
    set edge north
    set at [expr {($x0 + $x1) / 2.0}]
  } elseif {$y0 == 0} {
    set edge south
    set at [expr {($x0 + $x1) / 2.0}]
  } else {
    set edge none
    set at 0
  }
  dict set expected $name [list $edge [expr {$at / $dbu}] $layer]
}
set problems {}
set listed {}
set previous {}
set edge_order {west north east south}
set file [open $::env(PINS)]
set number 0
foreach line [split [read $file] \n] {
  incr number
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[llength $line] != 4 || ![string is double [lindex $line 1]]} {
    lappend problems "line $number unread: $line"
    continue
  }
  lassign $line edge at layer name
  if {[dict exists $listed $name]} {
    lappend problems "$name listed twice"
  }
  dict set listed $name [list $edge $at $layer]
  if {![dict exists $expected $name]} {
    lappend problems "$name is no signal pin of the DEF"
  } else {
    lassign [dict get $expected $name] def_edge def_at def_layer
    if {$edge ne $def_edge || abs($at - $def_at) > 0.0005 || $layer ne $def_layer} {
      lappend problems "$name: file $edge [format %.3f $at] $layer, DEF $def_edge [format %.3f $def_at] $def_layer"
    }
  }
  if {$edge ni $edge_order} {
    lappend problems "$name on edge $edge"
  } elseif {[llength $previous]} {
    lassign $previous previous_edge previous_at
    set step [expr {[lsearch $edge_order $edge] - [lsearch $edge_order $previous_edge]}]
    if {$step < 0 || ($step == 0 && $at <= $previous_at)} {
      lappend problems "$name out of order after $previous_edge [format %.3f $previous_at]"
    }
  }
  set previous [list $edge $at]
}
close $file
dict for {name place} $expected {
  if {![dict exists $listed $name]} {
    lappend problems "$name missing"
  }
}
result pin_order [expr {![llength $problems]}] \
  "[dict size $listed] pins listed, [dict size $expected] in the DEF[join [linsert [lrange $problems 0 9] 0 {}] {; }]"

# stacked slices: ring_out and each scan_out above their partner inputs
set problems {}
set pairs {ring_out ring_in}
for {set chain 0} {[dict exists $listed "scan_out\[$chain\]"]} {incr chain} {
  lappend pairs "scan_out\[$chain\]" "scan_in\[$chain\]"
}
foreach {output input} $pairs {
  if {![dict exists $listed $output] || ![dict exists $listed $input]} {
    lappend problems "$output or $input missing"
    continue
  }
  lassign [dict get $listed $output] out_edge out_at
  lassign [dict get $listed $input] in_edge in_at
  if {$out_edge ne "north" || $in_edge ne "south" || abs($out_at - $in_at) > 0.0005} {
    lappend problems "$output $out_edge [format %.3f $out_at], $input $in_edge [format %.3f $in_at]"
  }
}
result stacking [expr {![llength $problems]}] \
  "[expr {[llength $pairs] / 2}] pairs north over south[join [linsert $problems 0 {}] {; }]"

if {$failures} {
  error "views check: $failures items failed"
}
puts "views check passed"
