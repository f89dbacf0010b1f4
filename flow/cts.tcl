set corners {slow fast}
source [file dirname [info script]]/setup.tcl

proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2.0}] }
  return ""
}

# the tree builder can leave a weak buffer on a long net, so a clock net whose slowest load transition exceeds this
# (ns, slow corner, estimated wires) gets a stronger driver: it keeps 0.05 ns from the SDC's limit on clock paths,
# since routing added up to 0.047 ns to the estimated transition of a clock net
set clock_slew_target 0.20

# a buffer at every port that meets logic directly, kept through the repairs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk ring_clk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv|dlygate|antenna)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins $port -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
}

# SRAM clock pins stay off the tree, which is built for the registers alone
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
foreach inst $srams { [$inst findITerm A_CLK] disconnect }

# trees of core_clk and ring_clk, leaves within the fanout limit
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
size_clock_drivers "cts: after the tree" $clock_slew_target 1

# each SRAM hangs on the tree net that reaches it about sram_clock_lead before the registers' mean arrival
# A_DOUT launches 5.1 to 5.3 ns after the clock at the slow corner and loads only the dout_q bank, and the SRAM
# hold times are long, so an early SRAM clock helps both its read path and hold at its inputs. Writes and
# addresses have several ns to spare and pay for it.
set register_mean [mean_clock_arrival core_clk slow]
set target [expr {$register_mean - $sram_clock_lead}]
set taps {}
foreach net [$block getNets] {
  if {![string match clknet_*_core_clk [$net getName]]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set at [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] slow]
    if {$at ne "" && $at <= $target - $sram_tap_window_min && $at > $target - $sram_tap_window_max} {
      lappend taps $net [$iterm getInst]
    }
  }
}

# a buffer of its own at the tap drives the wire to each SRAM, so that no register on the tap net is slowed
foreach inst $srams {
  set clock_pin [$inst findITerm A_CLK]
  set pin_box [$clock_pin getBBox]
  set best ""
  foreach {net driver} $taps {
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "cts: no tree net near [format %.2f $target] ns for [$inst getName]" }
  $clock_pin connect $best
  lassign [$best_driver getLocation] x y
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/A_CLK] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name sram_clkbuf -net_name sram_clknet]
  set_dont_touch $buffer
  puts [format "cts: %s on %s, %.0f um from its tap" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
# a clock gate has drive 1 only, so where the tree put the first buffer of its branch far away, a strong buffer
# beside the gate drives that wire
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$reach < $gate_reach * $dbu} continue
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name gate_clkbuf -net_name gate_clknet]
  set_dont_touch $buffer
  incr gate_buffers
}
puts "cts: $gate_buffers clock gates with a buffer beside them"

estimate_parasitics -placement
size_clock_drivers "cts: after the SRAM and clock gate buffers" $clock_slew_target 1
set report [open $flow_dir/07_cts.clock.rpt w]
puts $report [format "register mean arrival, slow corner: %.3f ns" $register_mean]
foreach corner {slow fast} {
  foreach inst $srams {
    puts $report [format "%-5s %-22s A_CLK %.3f ns" $corner [$inst getName] [arrival [$inst getName]/A_CLK $corner]]
  }
}
close $report

# port budgets follow the tree
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end

# setup and hold at both corners
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose

# the scan_en tree keeps the fanout limit
set nets [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} continue
    incr buffers
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "cts: scan_en tree of $buffers buffers, at most $widest loads on a net"
if {$widest > $cts_cluster_size} { error "cts: the scan_en tree breaks the fanout limit" }

# timing after the tree
estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $flow_dir/07_cts.setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $flow_dir/07_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/07_cts.drv.rpt

save_stage 07_cts
