# openroad -exit scripts/check_floorplan.tcl, with DEF naming a placed layout
source [file dirname [info script]]/../flow/settings.tcl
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

set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc result {name ok text} {
  puts [format "%-5s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr ::failures }
}
proc um {value} { expr {$value / double($::dbu)} }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width_fixed $core_width
set core_height_fixed $core_height
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline, fixed in the settings
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set ok [expr {abs($core_width - $core_width_fixed) < 0.005 && abs($core_height - $core_height_fixed) < 0.005
  && abs($die_width - $core_width_fixed - 2 * $die_margin_x) < 0.005
  && abs($die_height - $core_height_fixed - 2 * $die_margin_y) < 0.005}]
result outline $ok [format "core %.2f x %.2f um, die %.2f x %.2f um (%.0f um2)" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}]]

# utilization, standard cells and macros over the core
# the placed design lacks the clock tree, hold buffers and antenna diodes, which the window allows for
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set low [expr {$utilization - $utilization_tolerance - ($stage eq "placed" ? $utilization_after_place : 0.0)}]
set high [expr {$utilization + $utilization_tolerance - ($stage eq "placed" ? $utilization_after_place : 0.0)}]
set used [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
result utilization [expr {$used >= $low && $used <= $high}] \
  [format "%.2f%% of the core, %s window %.1f%% to %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $used}] \
    $stage [expr {100 * $low}] [expr {100 * $high}] $cell_area $macro_area]

# macros: seven SRAMs, north row R0, south row mirrored, bias SRAM north or in the band
set expected {u_param_sram0 north u_param_sram1 north u_weight_sram0 south u_weight_sram1 south
  u_weight_sram2 south u_weight_sram3 south u_bias_sram north_or_band}
set ok [expr {[llength $macros] == 7}]
set text "[llength $macros] macros"
dict for {name side} $expected {
  set inst [$block findInst $name.u_macro]
  if {$inst eq "NULL"} {
    set ok 0
    append text ", $name missing"
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    set at north
  } elseif {[$box yMin] == [$core yMin]} {
    set at south
  } else {
    set at band
  }
  set orient [$inst getOrient]
  set good [expr {($at eq "south" && $orient eq "MX") || ($at ne "south" && $orient eq "R0")}]
  if {!$good || ![string match *$at* $side]} {
    set ok 0
    append text ", $name $at $orient"
  }
}
result macros $ok $text

# keep-outs: a blockage covers every halo, and no cell lies in one
set ok 1
set text "halo $macro_halo um"
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b xMin] <= $x0 && [$b yMin] <= $y0 && [$b xMax] >= $x1 && [$b yMax] >= $y1} { set covered 1 }
  }
  if {!$covered} {
    set ok 0
    append text ", [$inst getName] has no blockage"
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} continue
    set c [$other getBBox]
    if {[$c xMax] > $x0 && [$c xMin] < $x1 && [$c yMax] > $y0 && [$c yMin] < $y1} {
      set ok 0
      append text ", [$other getName] in the halo of [$inst getName]"
      break
    }
  }
}
result keepouts $ok $text

# pins: edges, and south pins at the x of their north partners
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc edge_of {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  if {$x0 eq ""} { return none }
  if {$x0 == [$::die xMin]} { return west }
  if {$x1 == [$::die xMax]} { return east }
  if {$y1 == [$::die yMax]} { return north }
  if {$y0 == [$::die yMin]} { return south }
  return inside
}
set ok 1
set text ""
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    ev_* { set want west }
    rec_* { set want east }
    ring_in - scan_in* { set want south }
    default { set want north }
  }
  set edge [edge_of $name]
  if {$edge ne $want} {
    set ok 0
    append text " $name:$edge"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[lsearch -exact $signal_layers $layer] < 0 || [lsearch -exact $signal_layers $layer] > [lsearch -exact $signal_layers $max_route_layer]} {
        set ok 0
        append text " $name:$layer"
      }
    }
  }
  incr count
}
foreach {south north} {ring_in ring_out} {
  if {[lindex [pin_box $south] 0] != [lindex [pin_box $north] 0]} {
    set ok 0
    append text " $south/$north apart"
  }
}
for {set i 0} {$i < 9} {incr i} {
  if {[lindex [pin_box "scan_in\[$i\]"] 0] != [lindex [pin_box "scan_out\[$i\]"] 0]} {
    set ok 0
    append text " scan_in/scan_out\[$i\] apart"
  }
}
set param0 [[$block findInst u_param_sram0.u_macro] getBBox]
set param1 [[$block findInst u_param_sram1.u_macro] getBBox]
foreach name {core_clk core_rst_n ring_clk ring_rst_n} {
  set x [lindex [pin_box $name] 0]
  if {$x eq "" || $x < [$param0 xMax] || $x > [$param1 xMin]} {
    set ok 0
    append text " $name outside the clock gap"
  }
}
result pins $ok "$count pins on their edges$text"

# routing layers of the flow, and no shape above them
set ok [expr {$max_route_layer eq "Metal5" && [lsearch -exact $signal_layers $min_route_layer] >= 0}]
set text "signals on $min_route_layer to $max_route_layer"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        set ok 0
        append text ", [$net getName] on TopMetal2"
        break
      }
    }
  }
}
result layers $ok $text

# register file region, under a quarter of the core
set x0 [$core xMax]
set y0 [$core yMax]
set x1 [$core xMin]
set y1 [$core yMin]
set members 0
foreach inst [$block getInsts] {
  if {![string match u_cluster_regfile.* [$inst getName]]} continue
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  incr members
}
set share [expr {$members ? [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] / ($core_width * $core_height) : 1.0}]
result regfile [expr {$members > 0 && $share < 0.25}] \
  [format "%d cells, bounding box %.1f%% of the core" $members [expr {100 * $share}]]

# scan chains: nine, traced from scan_in to scan_out through buffers and inverters, one clock each
set scan_masters [dict values $scan_twin]
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return none }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} { return none }
    set net $input
  }
  return none
}
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] { if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] } }
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] { lappend found $bterm }
  }
  return $found
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} { dict set flops [$inst getName] 0 }
}
set ok 1
set text ""
for {set chain 0} {$chain < 9} {incr chain} {
  set want [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    set loads [scan_loads $net]
    foreach load $loads {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SCD"} { set next [$load getInst] }
    }
    if {$next eq ""} break
    if {[dict get $flops [$next getName]]} {
      set ok 0
      append text " chain $chain loops"
      break
    }
    dict set flops [$next getName] 1
    if {[clock_port $next] ne $want} {
      set ok 0
      append text " chain $chain has [$next getName] on [clock_port $next]"
    }
    set last $next
    set net [[$next findITerm Q] getNet]
    incr length
  }
  set reached 0
  foreach load $loads {
    if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$chain\]"} { set reached 1 }
  }
  if {!$length || !$reached} {
    set ok 0
    append text " chain $chain does not reach scan_out\[$chain\]"
  }
  foreach pattern $sync_first_stages {
    if {$last ne "" && [string match $pattern [$last getName]]} {
      set ok 0
      append text " chain $chain ends on [$last getName]"
    }
  }
  append text " $length"
}
set left [llength [lmap {name seen} $flops { expr {$seen ? [continue] : $name} }]]
if {$left} {
  set ok 0
  append text ", $left flops in no chain"
}
result chains $ok "flops per chain:$text"

# synchronizer first stages feed their second stage and nothing else
set ok 1
set text ""
set stages 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![llength [lmap pattern $sync_first_stages { expr {[string match $pattern $name] ? 1 : [continue]} }]]} continue
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  incr stages
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [[$iterm getInst] getName] }
  }
  set loads [lsort -unique $loads]
  if {[llength $loads] != 1} {
    set ok 0
    append text " $name feeds [llength $loads] cells"
  }
}
result synchronizers [expr {$ok && $stages > 0}] "$stages first stages$text"

# port registers within reach of their pins, scan_en behind a buffer tree
set ok 1
set text ""
set found 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ev_* $name] && ![string match rec_* $name]} continue
  set pin [$bterm getBBox]
  set registers {}
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    # hold repair after the clock tree puts delay cells between a record register and its pin
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [[$driver getMaster] getName] in $scan_masters} { lappend registers $driver }
  } else {
    foreach load [scan_loads $net] {
      if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "D" &&
          [[[$load getInst] getMaster] getName] in $scan_masters} {
        lappend registers [$load getInst]
      }
    }
  }
  if {![llength $registers]} {
    set ok 0
    append text " $name has no register at its pin"
  }
  foreach register $registers {
    set box [$register getBBox]
    set distance [um [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2 +
      abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]]
    if {$distance > $port_register_reach} {
      set ok 0
      append text [format " %s %.0f um" $name $distance]
    }
    incr found
  }
}
result ports $ok "$found port registers within $port_register_reach um$text"
set fanout [llength [[[$block findBTerm scan_en] getNet] getITerms]]
result scan_en [expr {$fanout <= 8}] "the pin drives $fanout cells"

puts [expr {$failures ? "floorplan check failed: $failures" : "floorplan check passed"}]
exit [expr {$failures ? 1 : 0}]
