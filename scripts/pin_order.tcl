# openroad -exit scripts/pin_order.tcl, with DEF naming the final layout and PINS the file to write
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

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# edge and position of each signal pin
# the supply pins are straps across the whole block and stand in the LEF alone
set pins {west {} north {} east {} south {}}
set failures 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    puts "pin $name has [llength $boxes] shapes"
    incr failures
    continue
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set at [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set at [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set at [expr {([$box xMin] + [$box xMax]) / 2.0}]
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set at [expr {([$box xMin] + [$box xMax]) / 2.0}]
  } else {
    puts "pin $name lies on no edge"
    incr failures
    continue
  }
  dict lappend pins $edge [list [expr {$at / $dbu}] [[$box getTechLayer] getName] $name]
}
if {$failures} {
  error "$failures pins without a single shape on an edge"
}

# west and east from south to north, north and south from west to east
set out [open $::env(PINS) w]
puts $out "# [$block getName] pins from [file tail $::env(DEF)]: edge, position along the edge (um), layer, name"
dict for {edge list} $pins {
  foreach pin [lsort -real -index 0 $list] {
    lassign $pin at layer name
    puts $out [format "%-5s %9.3f  %-6s  %s" $edge $at $layer $name]
  }
}
close $out
puts "wrote [dict size $pins] edges, [llength [concat {*}[dict values $pins]]] pins to $::env(PINS)"
