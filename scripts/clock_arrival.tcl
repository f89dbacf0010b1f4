# sta -exit scripts/clock_arrival.tcl, with CORNER, NETLIST, SPEF, SDC and OUT
# writes the mean arrival of each clock at the registers after the clock pin, in ns
source [file dirname [info script]]/sta_design.tcl
read_sdc $::env(SDC)

# flip-flops of the kit alone, as in the sign-off's mean: the SRAMs are clocked early on purpose
set out [open $::env(OUT) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [$pin instance] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set total [expr {$total + ($early + $late) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "$name reaches no flip-flop"
  }
  puts $out [format "%s %s %.4f %d" $corner $name [expr {$total / $count}] $count]
}
close $out
