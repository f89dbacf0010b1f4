# sta -exit scripts/port_slack.tcl, with CORNER, SDC, OUT and the design as scripts/sta_design.tcl reads it
# writes the worst setup and hold slack of each group of ports, then of each port but the two clock pins
# (as port:NAME), in ns, or "none" where no path is timed
source [file dirname [info script]]/sta_design.tcl
set ::l2t_slice_corner $corner
read_sdc $::env(SDC)

set groups {
  ev_in     {-from {ev_*}}
  rec_out   {-to {rec_*}}
  ring_in   {-from {ring_in}}
  ring_out  {-to {ring_out}}
  scan      {-from {scan_in* scan_en} -to {scan_out*}}
}

proc worst {direction ports delay} {
  set slacks {}
  foreach end [find_timing_paths $direction [get_ports $ports] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [get_property $end slack]
  }
  if {![llength $slacks]} {
    return none
  }
  format %.4f [tcl::mathfunc::min {*}$slacks]
}

set out [open $::env(OUT) w]
dict for {group ends} $groups {
  set line "$group"
  foreach delay {max min} {
    set slacks {}
    foreach {direction ports} $ends {
      set slack [worst $direction $ports $delay]
      if {$slack ne "none"} {
        lappend slacks $slack
      }
    }
    append line " " [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
  }
  puts $out $line
}

# each port alone, so that a model that is wrong at a port other than its group's worst is seen too
proc worst_at {port delay} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach end [find_timing_paths $direction $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [get_property $end slack]
  }
  if {![llength $slacks]} {
    return none
  }
  format %.4f [tcl::mathfunc::min {*}$slacks]
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk ring_clk}} {
    continue
  }
  puts $out "port:$name [worst_at $port max] [worst_at $port min]"
}
close $out
