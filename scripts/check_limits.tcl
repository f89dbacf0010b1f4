# sta -exit scripts/check_limits.tcl, with NETLIST, SPEF, CORNER (slow or fast), MODE (func, ring or shift), PERIOD,
# OUT and optionally EXTRA_SDC, read after the mode's SDC
# every pin within the transition, capacitance and fanout limits of Liberty and of the mode's SDC, the 0.25 ns
# transition limit on clock paths among them, on the routed netlist and its parasitics at one corner; the script
# exits with an error on any violation and on any line of the report that it cannot read
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set mode $::env(MODE)
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells sram
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_verilog $::env(NETLIST)
link_design l2t_slice
set ::clock_tree_built 1
set ::PERIOD $::env(PERIOD)
read_sdc [file dirname [info script]]/../constraints/l2t_slice.$mode.sdc
if {[info exists ::env(EXTRA_SDC)]} { read_sdc $::env(EXTRA_SDC) }
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set file [open $::env(OUT) w]
puts $file "mode $mode, corner $corner, period $::PERIOD ns, parasitics $::env(SPEF)"
close $file
# the worst pin of each check, which shows that each check has limits to judge
with_output_to_variable worst {report_check_types -max_slew -max_capacitance -max_fanout -digits 4}
# every pin over a limit
with_output_to_variable over {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4}
set file [open $::env(OUT) a]
puts $file $worst
puts $file "violations:"
puts $file $over
close $file

foreach check {slew capacitance fanout} {
  if {![regexp -line "^max $check\$" $worst]} { error "check-limits: no max $check section in the report" }
}
if {[regexp -all -line {\((MET|VIOLATED)\)$} $worst] != 3} { error "check-limits: the report does not give a worst pin for each check" }
# every line of the list of violators is a heading, a rule or a violator
set counts [dict create slew 0 capacitance 0 fanout 0]
set check ""
foreach row [split $over \n] {
  if {[string trim $row] eq "" || [regexp {^-+$} $row] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $row]} continue
  if {[regexp {^max (slew|capacitance|fanout)$} $row -> check]} continue
  if {$check ne "" && [regexp {^\S+\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $row]} {
    dict incr counts $check
    continue
  }
  error "check-limits: unread line '$row'"
}
# the timer applies the SDC's transition limit on clock paths to ideal clocks only, so each pin of the propagated
# clock network is held to it here; the limit is read from the SDC files, the tightest where several give one
set sdc_files [list [file dirname [info script]]/../constraints/l2t_slice.$mode.sdc]
if {[info exists ::env(EXTRA_SDC)]} { lappend sdc_files $::env(EXTRA_SDC) }
set clock_limit ""
foreach name $sdc_files {
  set file [open $name]
  foreach row [split [read $file] \n] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)\s+\[all_clocks\]\s*$} $row -> value]} {
      if {$clock_limit eq "" || $value < $clock_limit} { set clock_limit $value }
    } elseif {[regexp {^\s*set_max_transition\s+-clock_path} $row]} {
      error "check-limits: unread clock-path limit in $name: '$row'"
    }
  }
  close $file
}
if {$clock_limit eq ""} { error "check-limits: no clock-path transition limit in $sdc_files" }
set clock_pins 0
set clock_worst 0.0
set clock_worst_pin ""
set clock_over {}
foreach pin [get_pins *] {
  if {![sta::is_clock $pin]} continue
  incr clock_pins
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { error "check-limits: no transition at [get_full_name $pin]" }
  if {$slew > $clock_worst} {
    set clock_worst $slew
    set clock_worst_pin [get_full_name $pin]
  }
  if {$slew > $clock_limit} { lappend clock_over [get_full_name $pin] $slew }
}
if {$clock_pins == 0} { error "check-limits: no pin of a propagated clock" }
dict set counts clock_slew [expr {[llength $clock_over] / 2}]
set file [open $::env(OUT) a]
puts $file [format "clock paths: %d pins, limit %.4f ns, worst %s %.4f ns" $clock_pins $clock_limit \
  $clock_worst_pin $clock_worst]
foreach {name slew} $clock_over {
  puts $file [format "%s %.4f %.4f %.4f (VIOLATED)" $name $clock_limit $slew [expr {$clock_limit - $slew}]]
}
close $file

set total 0
set line "check-limits: $mode $corner"
dict for {check count} $counts {
  incr total $count
  append line " $check $count"
}
append line [format ", worst clock pin %s %.4f ns (at most %.4f)" $clock_worst_pin $clock_worst $clock_limit]
puts $line
if {$total > 0} {
  puts "check-limits: FAIL, $total pins over a limit (report $::env(OUT))"
  exit 1
}
puts "check-limits: pass"
