source [file dirname [info script]]/setup.tcl

set scan_flops {}
dict for {plain scan} $scan_twin { lappend scan_flops $scan }
proc is_scan_flop {inst} { expr {[[$inst getMaster] getName] in $::scan_flops} }
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# clock domain of each flop, traced from the clock port through buffers, inverters and clock gates
proc trace_domain {port} {
  set found {}
  set nets [list [[$::block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} { lappend found $inst }
      } elseif {![[$inst getMaster] isBlock]} {
        set next [output_net $inst]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $found
}
set core_flops [trace_domain core_clk]
set ring_flops [trace_domain ring_clk]
set flop_count 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr flop_count } }
if {[llength $core_flops] + [llength $ring_flops] != $flop_count} {
  error "scan stitch: [llength $core_flops] core and [llength $ring_flops] ring flops of $flop_count"
}

# a flop whose output loads exactly one data pin in its own domain is followed by that flop, so that every
# synchronizer stage feeds its next stage and nothing else, and no chain ends on a first stage
proc sole_successor {inst domain} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} { return "" }
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]]} { return "" }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $domain [$next getName]]} { return "" }
  return $next
}
proc segments {flops} {
  set domain {}
  foreach inst $flops { dict set domain [$inst getName] $inst }
  set successor {}
  set has_predecessor {}
  foreach inst $flops {
    set next [sole_successor $inst $domain]
    if {$next ne "" && $next ne $inst && ![dict exists $has_predecessor [$next getName]]} {
      dict set successor [$inst getName] $next
      dict set has_predecessor [$next getName] 1
    }
  }
  # heads first, then whatever closes a loop of such flops, cut at its first member
  set result {}
  set taken {}
  foreach pass {heads loops} {
    foreach inst $flops {
      if {[dict exists $taken [$inst getName]]} continue
      if {$pass eq "heads" && [dict exists $has_predecessor [$inst getName]]} continue
      set segment [list $inst]
      dict set taken [$inst getName] 1
      while {[dict exists $successor [[lindex $segment end] getName]]} {
        set next [dict get $successor [[lindex $segment end] getName]]
        if {[dict exists $taken [$next getName]]} break
        lappend segment $next
        dict set taken [$next getName] 1
      }
      lappend result $segment
    }
  }
  return $result
}

# chains by location: the core domain in vertical strips of equal count, each run south to north in
# rows that alternate direction, so that a chain starts near the south edge and ends near the north edge
proc location {segment} {
  set box [[lindex $segment 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc order_strip {segments} {
  set band [expr {round(40.0 * $::dbu)}]
  set keyed [lmap segment $segments {
    lassign [location $segment] x y
    set row [expr {$y / $band}]
    list $row [expr {$row % 2 ? -$x : $x}] $segment
  }]
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}
set core_segments [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
}}} [segments $core_flops]]
set total [llength $core_flops]
set chains {}
set strip {}
set count 0
foreach segment $core_segments {
  lappend strip $segment
  incr count [llength $segment]
  if {$count >= ([llength $chains] + 1) * $total / double($core_chains) && [llength $chains] < $core_chains - 1} {
    lappend chains [order_strip $strip]
    set strip {}
  }
}
lappend chains [order_strip $strip]
lappend chains [order_strip [segments $ring_flops]]

# stitch: scan_in to the first flop, each flop to the next, the last flop to scan_out
set index 0
foreach chain $chains {
  set flops [concat {*}$chain]
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[incr ::scan_nets]"]
      $q connect $net
    }
    set previous [$q getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  if {[llength [$previous getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] "scan_out_buffer_$index"]
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "scan_out_$index"]
    [$buffer findITerm X] connect $previous
  }
  $port connect $previous

  # the RTL ties scan_out low; that tie cell and its net go
  if {$tie ne "NULL" && ![llength [$tie getBTerms]] && [llength [$tie getITerms]] <= 1} {
    foreach iterm [$tie getITerms] {
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
    if {![llength [$tie getITerms]]} { odb::dbNet_destroy $tie }
  }
  puts "scan stitch: chain $index has [llength $flops] flops"
  incr index
}
global_connect

save_stage 05_scan_stitch
