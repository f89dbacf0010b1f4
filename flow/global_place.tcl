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

global_placement -timing_driven -routability_driven -density $place_density

save_stage 04_global_place
