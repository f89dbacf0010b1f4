set corner $::env(VIEW_CORNER)
set corners [list $corner]
source [file dirname [info script]]/setup.tcl

proc replace_in_file {path pattern replacement} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub $pattern $text $replacement text]} {
    error "$path: no match for $pattern"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# timing model on this corner's extracted wires
read_spef -corner $corner $flow_dir/10_finish.$corner.spef
write_timing_model -corner $corner -library_name [$block getName]_$corner $::env(VIEW_LIB)

# the model's area is the outline, which the chip reserves, not the sum of the cells
set die [$block getDieArea]
replace_in_file $::env(VIEW_LIB) {\n(\s*)area : [0-9.]+;} \
  "\n\\1area : [format %.3f [expr {[$die dx] * [$die dy] / double($dbu * $dbu)}]];"

# the outline less the openings, in horizontal slabs between their edges
proc cover {die holes} {
  set ys [list [$die yMin] [$die yMax]]
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hy0 <= $y0 && $hy1 >= $y1} {
        lappend cuts [list $hx0 $hx1]
      }
    }
    set x [$die xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cx0 cx1
      if {$cx0 > $x} {
        lappend rects [list $x $y0 $cx0 $y1]
      }
      set x [expr {max($x, $cx1)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $y0 [$die xMax] $y1]
    }
  }
  # join each rectangle with the one straight above it
  set joined {}
  foreach rect [lsort -integer -index 1 $rects] {
    lassign $rect x0 y0 x1 y1
    set key $x0,$x1,$y0
    if {[dict exists $joined $key]} {
      set below [dict get $joined $key]
      dict unset joined $key
      dict set joined $x0,$x1,$y1 [lreplace $below 3 3 $y1]
    } else {
      dict set joined $x0,$x1,$y1 $rect
    }
  }
  dict values $joined
}

if {[info exists ::env(VIEW_LEF)]} {
  # abstract
  # TopMetal1 holds the supply straps, which are the supply pins that the chip's TopMetal2 grid lands on, and
  # fill. The session stops if any TopMetal1 wire reaches past a pin.
  set top_metal [[ord::get_db_tech] findLayer TopMetal1]
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set pin_boxes {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        lappend pin_boxes {*}[$bpin getBoxes]
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {$layer ne $top_metal} continue
        set covered 0
        foreach pin_box $pin_boxes {
          if {[$pin_box getTechLayer] eq $top_metal && [$box xMin] >= [$pin_box xMin] && [$box xMax] <= [$pin_box xMax]
              && [$box yMin] >= [$pin_box yMin] && [$box yMax] <= [$pin_box yMax]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "[$net getName] has TopMetal1 at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) outside its pins"
        }
      }
    }
  }
  write_abstract_lef $::env(VIEW_LEF)

  # obstructions
  # The chip may not route over the slice below TopMetal2, so Metal1 to TopMetal1 are covered whole, since the
  # slice's fill lies on each of them. Each pin is left open by its layer's spacing on every side, so that a wire
  # or via on the pin keeps its distance from them.
  set obstructed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
  set openings {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        dict lappend openings [$layer getName] [list \
          [expr {max([$box xMin] - $space, [$die xMin])}] [expr {max([$box yMin] - $space, [$die yMin])}] \
          [expr {min([$box xMax] + $space, [$die xMax])}] [expr {min([$box yMax] + $space, [$die yMax])}]]
      }
    }
  }

  set obstructions "  OBS\n"
  foreach layer $obstructed_layers {
    append obstructions "    LAYER $layer ;\n"
    set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
    foreach rect [cover $die $holes] {
      lassign $rect x0 y0 x1 y1
      append obstructions "     RECT  [um [expr {$x0 - [$die xMin]}]] [um [expr {$y0 - [$die yMin]}]]\
        [um [expr {$x1 - [$die xMin]}]] [um [expr {$y1 - [$die yMin]}]] ;\n"
    }
  }
  append obstructions "  END\n"
  replace_in_file $::env(VIEW_LEF) {\n  OBS\n.*?\n  END\n} "\n[string map {\\ \\\\ & \\&} $obstructions]"
}
