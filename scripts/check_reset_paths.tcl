# openroad -exit scripts/check_reset_paths.tcl, with NETLIST naming a flat netlist of l2t_slice
proc give_up {text} {
  puts "FAIL reset_paths: $text"
  exit 1
}

# libraries and netlist
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
if {![file readable $netlist]} { give_up "no netlist at '$netlist'" }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_masters {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend liberty_files $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  if {[file exists $platform/lef/$master.lef]} {
    lappend lef_files $platform/lef/$master.lef
  } else {
    lappend lef_files $kit/sg13g2_sram/lef/$master.lef
  }
}
foreach file [concat $liberty_files $lef_files] {
  if {![file readable $file]} { give_up "missing $file" }
}
if {[catch {
  foreach file $liberty_files { read_liberty $file }
  foreach file $lef_files { read_lef $file }
  read_verilog $netlist
  link_design l2t_slice
} message]} {
  give_up "the netlist does not link: $message"
}
set unbound [lmap inst [get_cells *] { expr {[$inst liberty_cell] eq "NULL" ? [get_full_name $inst] : [continue]} }]
if {[llength $unbound]} {
  give_up "[llength $unbound] instances without a Liberty cell, first [lindex $unbound 0]"
}

proc constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

# pins of a cell by the role of its timing arcs
proc arc_pins {cell from_or_to role} {
  set ports {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq $role} { lappend ports [[$arcs $from_or_to] name] }
  }
  lsort -unique $ports
}

# targets: SRAM inputs that are not constant, clock aside
set targets {}
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "A_CLK" && ![constant $pin]} { lappend targets $pin }
  }
}

# targets: the configuration clock gate and the data inputs of the registers it clocks
set gates [get_cells u_config_regs.u_cg_config*]
if {[llength $gates] != 1 || [$gates find_pin GATE] eq "NULL" || [$gates find_pin GCLK] eq "NULL"} {
  give_up "[llength $gates] cells match u_config_regs.u_cg_config, not one clock gate"
}
lappend targets [$gates find_pin GATE]
set clocked 0
set nets [list [[$gates find_pin GCLK] net]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set inst [$load instance]
    set cell [$inst liberty_cell]
    set name [get_property $load lib_pin_name]
    if {[$cell is_buffer] || [$cell is_inverter]} {
      foreach out [get_pins -of_objects $inst -filter "direction == output"] { lappend nets [$out net] }
    } elseif {$name in [arc_pins $cell from "Reg Clk to Q"] && [$inst find_pin D] ne "NULL"} {
      incr clocked
      if {![constant [$inst find_pin D]]} { lappend targets [$inst find_pin D] }
    } else {
      give_up "the configuration clock reaches [get_full_name $load], which is no register"
    }
  }
}
if {!$clocked} { give_up "the configuration clock gate clocks no register" }
if {![llength $srams] || ![llength $targets]} {
  give_up "[llength $srams] SRAM macros, [llength $targets] target pins"
}

# startpoints of the combinational fan-in of each target
# a register is harmless when every asynchronous set or reset pin is constant, because only
# those pins let its output move between clock edges
set startpoints [dict create]
set faults [dict create]
set bad_targets 0
set undriven {}
foreach target $targets {
  set sources [get_fanin -to $target -flat -startpoints_only]
  if {![llength $sources]} { lappend undriven [get_full_name $target] }
  set bad 0
  foreach source $sources {
    set key [get_full_name $source]
    if {![dict exists $startpoints $key]} {
      if {[$source is_top_level_port]} {
        set kind [expr {$key eq "test_mode" ? "test_mode" : "port"}]
        set name $key
        set detail ""
      } else {
        set inst [$source instance]
        set cell [$inst liberty_cell]
        set name [get_full_name $inst]
        set clocks [arc_pins $cell from "Reg Clk to Q"]
        set resets [arc_pins $cell from "Reg Set/Clr"]
        set driven [lmap reset $resets { expr {[constant [$inst find_pin $reset]] ? [continue] : $reset} }]
        if {[get_property $source lib_pin_name] ni $clocks || [arc_pins $cell from "Latch En to Q"] ne ""} {
          set kind other
          set detail "[get_property $source lib_pin_name] of [$cell name]"
        } elseif {[llength $driven]} {
          set kind async
          set detail [join $driven ", "]
        } else {
          set kind register
          set detail ""
        }
      }
      dict set startpoints $key [list $kind $name $detail]
    }
    lassign [dict get $startpoints $key] kind name detail

    # a configuration register's hold path from its own output is no fault: the reset that moves
    # the output also holds the register, and releasing it moves nothing
    if {$kind eq "async" && ![$source is_top_level_port] && [$source instance] eq [$target instance]} continue
    if {$kind in {async port other}} {
      set bad 1
      if {![dict exists $faults $key]} { dict set faults $key [list $kind $name $detail [get_full_name $target]] }
    }
  }
  incr bad_targets $bad
}

# report, one line for each startpoint at fault with the first target it reaches
set found {async 0 port 0 other 0}
set lines {}
dict for {key value} $faults {
  lassign $value kind name detail target
  dict incr found $kind
  lappend lines [format "%-6s %s%s reaches %s" $kind $name [expr {$detail eq "" ? "" : " ($detail)"}] $target]
}
foreach target $undriven {
  lappend lines [format "%-6s %s has no driver" other $target]
  dict incr found other
}
foreach line [lsort $lines] { puts $line }
set total [dict size $startpoints]
if {[llength $lines]} {
  puts [format "FAIL reset_paths %d flip-flops with an asynchronous reset, %d ports and %d other startpoints reach %d of %d target pins (%d startpoints)" \
    [dict get $found async] [dict get $found port] [dict get $found other] [expr {$bad_targets + [llength $undriven]}] \
    [llength $targets] $total]
  exit 1
}
puts "PASS reset_paths: [llength $targets] target pins, $total startpoints, all without asynchronous reset"
exit 0
