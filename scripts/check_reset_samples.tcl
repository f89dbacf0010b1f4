# openroad -exit scripts/check_reset_samples.tcl, with NETLIST naming a flat netlist of l2t_slice
proc give_up {text} {
  puts "FAIL reset_samples: $text"
  exit 1
}

# libraries and netlist
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
if {![file readable $netlist]} { give_up "no netlist at '$netlist'" }
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set lef_files [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend liberty_files $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend lef_files $kit/sg13g2_sram/lef/$master.lef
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

# a core reset alone, in the functional mode
foreach {port value} {ring_rst_n 1 test_mode 0 scan_en 0} {
  if {[get_ports -quiet $port] eq ""} { give_up "no port $port" }
  set_case_analysis $value [get_ports $port]
}

proc constant {pin} { expr {[sta::pin_sim_logic_value $pin] in {0 1}} }

proc arc_pins {cell from_or_to role} {
  set ports {}
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq $role} { lappend ports [[$arcs $from_or_to] name] }
  }
  lsort -unique $ports
}

# startpoints through the arcs that the constants leave enabled
proc sources {pin} {
  get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled
}

# ports that move a register asynchronously, through its own set and reset and those of the
# registers that drive them
set reset_ports [dict create]
proc reset_ports {inst} {
  set key [get_full_name $inst]
  if {[dict exists $::reset_ports $key]} { return [dict get $::reset_ports $key] }
  dict set ::reset_ports $key {}
  set ports {}
  set cell [$inst liberty_cell]
  foreach name [arc_pins $cell from "Reg Set/Clr"] {
    set pin [$inst find_pin $name]
    if {[constant $pin]} continue
    foreach source [sources $pin] {
      if {[$source is_top_level_port]} {
        lappend ports [get_full_name $source]
      } else {
        lappend ports {*}[reset_ports [$source instance]]
      }
    }
  }
  set ports [lsort -unique $ports]
  dict set ::reset_ports $key $ports
  return $ports
}
proc cleared {inst} { expr {"core_rst_n" in [reset_ports $inst]} }

# sampling elements of the register path that a core reset does not clear, and their data pins
set samplers {}
foreach inst [get_cells {u_ring_bridge.* u_config_regs.*}] {
  set cell [$inst liberty_cell]
  set pins [arc_pins $cell to setup]
  if {![llength $pins] || [cleared $inst]} continue
  lappend samplers [list $inst $pins]
}
if {![llength $samplers]} { give_up "no sampling element in u_ring_bridge or u_config_regs" }

# the elements that sample each register that the core reset clears
set sampled [dict create]
set registers 0
foreach entry $samplers {
  lassign $entry inst pins
  set name [get_full_name $inst]
  foreach pin_name $pins {
    set pin [$inst find_pin $pin_name]
    if {$pin eq "NULL" || [constant $pin]} continue
    foreach source [sources $pin] {
      if {[$source is_top_level_port]} continue
      set driver [$source instance]
      if {![cleared $driver]} continue
      set key [get_full_name $driver]
      if {![dict exists $sampled $key] || $name ni [dict get $sampled $key]} {
        dict lappend sampled $key $name
      }
    }
  }
}
if {![dict size $sampled]} { give_up "no register that the core reset clears reaches the register path" }

# report, one line for each register sampled more than once
set lines {}
dict for {key names} $sampled {
  if {[llength $names] > 1} {
    set names [lsort $names]
    lappend lines [format "%s reaches %d elements: %s" $key [llength $names] [join $names ", "]]
  }
}
foreach line [lsort $lines] { puts $line }
if {[llength $lines]} {
  puts [format "FAIL reset_samples %d of %d registers that the core reset clears are sampled by more than one of %d elements" \
    [llength $lines] [dict size $sampled] [llength $samplers]]
  exit 1
}
puts "PASS reset_samples: [dict size $sampled] registers that the core reset clears, each sampled by one of [llength $samplers] elements"
exit 0
