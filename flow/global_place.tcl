source [file dirname [info script]]/setup.tcl

# registers that load an event pin or drive a record pin
proc port_registers {port} {
  set net [[$::block findBTerm $port] getNet]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $::scan_twin_of [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {D Q}} {
      lappend found $inst
    }
  }
  return $found
}
set scan_twin_of {}
dict for {plain scan} $scan_twin { dict set scan_twin_of $scan $plain }

# each port register goes into the row of its pin, against the core edge, and stays there
set core [$block getCoreArea]
set placed 0
set missing {}
foreach port [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if {[string match ev_* $port]} {
    set west 1
  } elseif {[string match rec_* $port]} {
    set west 0
  } else {
    continue
  }
  set registers [port_registers $port]
  if {![llength $registers]} {
    lappend missing $port
    continue
  }
  set pin [[$block findBTerm $port] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set row_y [expr {[$core yMin] + int(($pin_y - [$core yMin]) / round($row_height * $dbu)) * round($row_height * $dbu)}]
  set orient R0
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $row_y} { set orient [$row getOrient] }
  }
  set x [expr {$west ? [$core xMin] : [$core xMax]}]
  foreach inst $registers {
    set width [[$inst getMaster] getWidth]
    if {!$west} { set x [expr {$x - $width}] }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    if {$west} { set x [expr {$x + $width}] }
    incr placed
  }
}
puts "global placement: $placed port registers placed at their pins"
if {[llength $missing]} { puts "global placement: no register directly at [join $missing {, }]" }

# each SRAM output register goes next to its data pin, in the rows just outside the halo on the pin edge
# the rows are filled from the pin side outwards, each register as near its pin's x as the row allows
set halo [expr {round($macro_halo * $dbu)}]
set row_pitch [expr {round($row_height * $dbu)}]
set site [expr {round($site_width * $dbu)}]
set placed 0
set gates 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      if {$inst ne $macro && [dict exists $scan_twin_of [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
        set pin [$iterm getBBox]
        lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $inst]
      }
    }
  }
  if {![llength $pins]} { error "global placement: no output register at [$macro getName]" }
  set below [expr {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2}]
  set ends [lrepeat $sram_register_rows [$core xMin]]
  set span_left ""
  set span_right ""
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin pin_x pin_y inst
    set width [[$inst getMaster] getWidth]
    set want [expr {[$core xMin] + (($pin_x - $width / 2 - [$core xMin]) / $site) * $site}]
    set row -1
    for {set r 0} {$r < $sram_register_rows} {incr r} {
      if {[lindex $ends $r] <= $want} { set row $r; break }
    }
    if {$row < 0} {
      set row 0
      for {set r 1} {$r < $sram_register_rows} {incr r} {
        if {[lindex $ends $r] < [lindex $ends $row]} { set row $r }
      }
    }
    set x [expr {max($want, [lindex $ends $row])}]
    lset ends $row [expr {$x + $width}]
    if {$below} {
      set edge [expr {[$box yMin] - $halo}]
      set y [expr {[$core yMin] + (($edge - [$core yMin]) / $row_pitch - 1 - $row) * $row_pitch}]
    } else {
      set edge [expr {[$box yMax] + $halo}]
      set y [expr {[$core yMin] + (($edge - [$core yMin] + $row_pitch - 1) / $row_pitch + $row) * $row_pitch}]
    }
    set orient R0
    foreach core_row [$block getRows] {
      if {[[$core_row getBBox] yMin] == $y} { set orient [$core_row getOrient] }
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
    if {$span_left eq "" || $x < $span_left} { set span_left $x }
    if {$span_right eq "" || $x + $width > $span_right} { set span_right [expr {$x + $width}] }
  }

  # the registers' clock gate drives a wire as long as their rows from a drive-1 output, so it goes in the
  # next row at the middle of the rows, where the tree below it starts
  set gate ""
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
  }
  if {$gate eq ""} { error "global placement: no clock gate at the output registers of [$macro getName]" }
  set row $sram_register_rows
  if {$below} {
    set y [expr {[$core yMin] + (($edge - [$core yMin]) / $row_pitch - 1 - $row) * $row_pitch}]
  } else {
    set y [expr {[$core yMin] + (($edge - [$core yMin] + $row_pitch - 1) / $row_pitch + $row) * $row_pitch}]
  }
  set x [expr {[$core xMin] + (($span_left + $span_right - [[$gate getMaster] getWidth]) / 2 - [$core xMin]) / $site * $site}]
  foreach core_row [$block getRows] {
    if {[[$core_row getBBox] yMin] == $y} { $gate setOrient [$core_row getOrient] }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  incr gates
}
puts "global placement: $placed SRAM output registers placed at their pins, $gates clock gates beside them"

global_placement -timing_driven -routability_driven -density $place_density

save_stage 04_global_place
