set corner $::env(VIEW_CORNER)
set corners [list $corner]
source [file dirname [info script]]/setup.tcl

# timing model on this corner's extracted wires
read_spef -corner $corner $flow_dir/10_finish.$corner.spef
write_timing_model -corner $corner -library_name [$block getName]_$corner $::env(VIEW_LIB)

# abstract
if {[info exists ::env(VIEW_LEF)]} {
  # TopMetal1 holds only the supply straps, which are the supply pins. The abstract would bloat the straps and
  # their vias into one obstruction over the whole block and bar the top's vias from the pins, so this session's
  # copy of the design loses them before the abstract is written. It stops if any of them reaches past a pin.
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
        odb::dbSBox_destroy $box
      }
    }
  }
  write_abstract_lef $::env(VIEW_LEF)
}
