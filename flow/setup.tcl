source [file dirname [info script]]/settings.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set flow_dir $::env(FLOW_DIR)
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# libraries: the slow corner up to placement, the slow and the fast corner from the clock tree on
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {[info exists corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $corner_views $corner] cells sram
    read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cells.lib
    foreach master $sram_masters {
      read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$sram.lib
    }
  }
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  }
}

# design, from the netlist or from the previous stage
if {[info exists ::env(FLOW_FROM)]} {
  read_db $::env(FLOW_FROM)
} else {
  # the flow platform's views of the kit, which the sign-off reads too: its technology LEF carries the via
  # rules of the TopMetal1 grid, and its SRAM views are preferred where it has them
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    if {[file exists $platform/lef/$master.lef]} {
      read_lef $platform/lef/$master.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$master.lef
    }
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design l2t_slice
}

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# with both corners, estimates follow the sign-off's extraction, which reads wire capacitance 12% over the rules
# at the slow corner and 12% under them at the fast one, and 20 ohms for each via cut
if {[info exists corners]} {
  set corner_capacitance {slow 1.12 fast 0.88}
  set via_resistance 0.020
  set rc_file [open $platform/setRC.tcl]
  set rc_lines [split [read $rc_file] \n]
  close $rc_file
  foreach corner $corners {
    set scale [dict get $corner_capacitance $corner]
    foreach line $rc_lines {
      if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      } elseif {[regexp {^set_wire_rc (-\S+) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
        set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
      }
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -corner $corner -via $via -resistance $via_resistance
    }
  }
}

# cells that repair may not add
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the timer propagates the tie cells' constants, which leaves their nets without a transition, so design repair and
# the count of limit violations run with the tie cells' outputs lifted, and they are put back after
proc lift_ties {} {
  set lifted {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend lifted $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
  return $lifted
}

proc restore_ties {lifted} {
  foreach {iterm net} $lifted {
    $iterm connect $net
  }
}

proc repair_design_all_nets {args} {
  set lifted [lift_ties]
  repair_design {*}$args
  restore_ties $lifted
  strengthen_static_tree test_mode
}

# test_mode is held by case analysis, and freeing it for repair would open the reset bypass and let repair chain
# buffers along core_rst_n ahead of the synchronizers, so its buffers and inverters get a strong drive instead
proc strengthen_static_tree {port} {
  set nets [list [[$::block findBTerm $port] getNet]]
  set resized 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
      set strong [[ord::get_db] findMaster sg13g2_${kind}_8]
      if {[$inst getMaster] ne $strong} {
        # a port buffer is kept from the repairs, not from this
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $strong
        $inst setDoNotTouch $kept
        incr resized
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  puts "strengthened $resized buffers and inverters behind $port"
}

# clock buffers by the slowest transition at their loads (ns, at any corner), those over the target first
proc clock_net_slews {target} {
  set over {}
  foreach inst [$::block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} continue
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
    if {![sta::is_clock [sta::find_pin [$inst getName]/X]]} continue
    set worst 0.0
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $target} { lappend over $inst $worst }
  }
  return $over
}

# raises the drive of each clock buffer whose net is over the target, one size a round, until none is over or the
# strongest size is reached; kept buffers are sized too; with estimate set, wires are estimated again each round,
# and without it the parasitics that were read stay on the nets, whose wires sizing does not change
proc size_clock_drivers {when target estimate} {
  set sizes {1 2 4 8 16}
  set resized 0
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    set swaps 0
    foreach {inst slew} [clock_net_slews $target] {
      regexp {^sg13g2_buf_([0-9]+)$} [[$inst getMaster] getName] -> size
      set next [expr {[lsearch -exact $sizes $size] + 1}]
      if {$next == 0 || $next >= [llength $sizes]} continue
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_[lindex $sizes $next]]
      $inst setDoNotTouch $kept
      incr swaps
    }
    if {!$swaps} break
    incr resized $swaps
    if {$estimate} { estimate_parasitics -placement }
  }
  set over [clock_net_slews $target]
  foreach {inst slew} $over {
    puts [format "%s, %s drives a load transition of %.3f ns as %s" $when [$inst getName] $slew \
      [[$inst getMaster] getName]]
  }
  puts [format "%s, %d clock buffer sizes raised, %d clock nets over %.2f ns" $when $resized \
    [expr {[llength $over] / 2}] $target]
  return $resized
}

proc save_stage {name} {
  write_db $::flow_dir/$name.odb
}
