# sta -exit scripts/current_bound.tcl, with NETLIST, SPEF, CORNER (typ, slow or fast), PERIOD (core_clk in ns), GRADE,
# KIND (vectorless or workload), ACTIVITY for the workload and OUT, the row that it writes
# one corner a session, so that each corner's libraries stand alone
package require json
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set kind $::env(KIND)
set views {
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {$kind ni {vectorless workload}} {
  error "KIND must be vectorless or workload, not $kind"
}
lassign [dict get $views $corner] cells sram
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}

# the supply of the corner, as the cell library's name gives it
if {![regexp {_([0-9]+)p([0-9]+)V_} $cells -> volts fraction]} {
  error "no supply voltage in $cells"
}
set supply [expr {double("$volts.$fraction")}]

read_verilog $::env(NETLIST)
link_design l2t_slice
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] eq "NULL"} {
    error "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty view at $corner"
  }
}

# ring mode, the one mode with both clocks running
set ::clock_tree_built 1
set ::PERIOD $::env(PERIOD)
read_sdc [file dirname [info script]]/../constraints/l2t_slice.ring.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set pins [get_pins -hierarchical *]

if {$kind eq "vectorless"} {
  # -global would override every pin setting below, constants and the SRAM enables included, so each pin gets
  # its own activity: half a toggle per cycle of its domain's clock, and two on a clock network

  # pins reached from ring_clk registers alone
  set ring_sources [concat [all_registers -clock ring_clk -output_pins] [get_ports ring_in]]
  set core_sources [concat [all_registers -clock core_clk -output_pins] \
    [get_ports {ev_data[*] ev_valid ev_start ev_end core_rst_n}]]
  set ring_cone [dict create]
  foreach pin [get_fanout -from $ring_sources -flat] {
    dict set ring_cone [get_full_name $pin] 1
  }
  foreach pin [get_fanout -from $core_sources -flat] {
    dict unset ring_cone [get_full_name $pin]
  }

  # a clock network pin runs at the rate of the fastest clock that reaches it, also behind a clock gate
  set groups {0 {} 1 {} core {} ring {}}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[set value [sta::pin_sim_logic_value $pin]] in {0 1}} {
      dict lappend groups $value $pin
    } elseif {[llength $clocks]} {
      set period [tcl::mathfunc::min {*}[lmap clock $clocks { get_property $clock period }]]
      dict lappend groups clock_$period $pin
    } elseif {[dict exists $ring_cone [get_full_name $pin]]} {
      dict lappend groups ring $pin
    } else {
      dict lappend groups core $pin
    }
  }
  set clock_pins 0
  foreach group [dict keys $groups clock_*] {
    set period [string range $group 6 end]
    set_power_activity -pins [dict get $groups $group] -density [expr {2.0 / $period}] -duty 0.5
    incr clock_pins [llength [dict get $groups $group]]
  }
  set_power_activity -pins [dict get $groups core] -density [expr {0.5 / $core_period}] -duty 0.5
  set_power_activity -pins [dict get $groups ring] -density [expr {0.5 / $ring_period}] -duty 0.5

  # nets held by tie cells and by the case analysis of the test ports do not toggle
  foreach value {0 1} {
    if {[llength [dict get $groups $value]]} {
      set_power_activity -pins [dict get $groups $value] -density 0 -duty $value
    }
  }

  # clock gates open: their gated clocks are clock network pins above, and the enables are held high for the
  # gates' own power
  set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_*"]
  set_power_activity -pins [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] -density 0 -duty 1

  # each SRAM written in every cycle: the Liberty charges its A_CLK rise with the energy of the state of A_MEN,
  # A_WEN and A_REN, and a write costs more than a read in both macros
  set srams [get_cells -hierarchical *u_macro]
  set_power_activity -pins [get_pins -of_objects $srams -filter "lib_pin_name == A_MEN"] -density 0 -duty 1
  set_power_activity -pins [get_pins -of_objects $srams -filter "lib_pin_name == A_WEN"] -density 0 -duty 1
  set_power_activity -pins [get_pins -of_objects $srams -filter "lib_pin_name == A_REN"] -density 0 -duty 0
  puts [format "vectorless: %d core pins, %d ring pins, %d clock pins, %d constant, %d clock gates, %d SRAMs" \
    [llength [dict get $groups core]] [llength [dict get $groups ring]] $clock_pins \
    [expr {[llength [dict get $groups 0]] + [llength [dict get $groups 1]]}] [llength $gates] [llength $srams]]
}

if {$kind eq "workload"} {
  # the sign-off's activity of the workload run on the final netlist: pin names joined by dots, transitions a
  # second and the fraction of time high
  set activity [dict create]
  set file [open $::env(ACTIVITY)]
  while {[gets $file line] >= 0} {
    if {![string match {set "::so::activity(*} $line]} continue
    if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
        || ![string is double -strict $density] || ![string is double -strict $duty]} {
      error "unread activity line: $line"
    }
    dict set activity [string map {\\ {}} $name] [list $density $duty]
  }
  close $file

  # the workload must be of this grade
  if {![dict exists $activity core_clk]} {
    error "no core_clk activity in $::env(ACTIVITY)"
  }
  set cycles [expr {[lindex [dict get $activity core_clk] 0] * $core_period * 1e-9 / 2.0}]
  if {abs($cycles - 1.0) > 0.01} {
    error [format "the activity runs core_clk at %.4g ns, not at %g ns" [expr {$core_period / $cycles}] $core_period]
  }

  set annotated 0
  set leaf_pins 0
  foreach pin $pins {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    # the Liberty's internal pins (IQ and IQN of the flip-flops) carry no activity of their own
    if {[get_property $pin direction] ne "internal"} {
      incr leaf_pins
    }
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
  foreach port [get_ports *] {
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {[get_property $port direction] ne "input" || $name in {core_clk ring_clk}} continue
    if {![dict exists $activity $name]} {
      error "no activity for input $name"
    }
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
  puts [format "workload: %d of %d pins annotated from %s" $annotated $leaf_pins $::env(ACTIVITY)]
  if {$annotated < 0.95 * $leaf_pins} {
    error "the activity covers fewer than 95% of the pins"
  }
}

report_power
set report [file rootname $::env(OUT)].json
report_power -format json -digits 6 > $report
set file [open $report]
set power [json::json2dict [read $file]]
close $file
set total [dict get $power Total total]
if {![string is double -strict $total] || $total <= 0.0} {
  error "no total power at $corner"
}
set power_mw [expr {$total * 1e3}]
set file [open $::env(OUT) w]
puts $file [format "%s %s %s %.3f %.3f %.3f %.3f" $::env(GRADE) $corner $kind $power_mw $supply \
  [expr {$power_mw / $supply}] [expr {[dict get $power Macro total] * 1e3}]]
close $file
