set ::clock_tree_built 1
set corners {slow fast}
source [file dirname [info script]]/setup.tcl

check_placement -verbose

# each port's net takes the port's name, because the netlist writer otherwise joins a port to a repair
# buffer's net by an assign, and the parasitics of that net then match no net of the netlist
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$net getName] eq [$bterm getName]} continue
  if {[llength [$net getBTerms]] != 1} {
    error "port [$bterm getName] shares net [$net getName] with another port"
  }
  set other [$block findNet [$bterm getName]]
  if {$other ne "NULL"} {
    set free_name "internal_[regsub -all {[][]} [$bterm getName] _]"
    puts "finish: inner net [$other getName] renamed $free_name"
    $other rename $free_name
  }
  puts "finish: net [$net getName] renamed [$bterm getName]"
  $net rename [$bterm getName]
}

# final views, written before extraction
write_def $flow_dir/10_finish.def
write_verilog $flow_dir/10_finish.v
save_stage 10_finish

# routed checks
check_antennas -report_file $flow_dir/10_finish.antenna.rpt
detailed_route -check_only -output_drc $flow_dir/10_finish.drc.rpt

# timing on extracted wires, as the sign-off reads them: the kit's rules, 20 ohms a via cut, and wire
# capacitance scaled for each corner
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow_dir/10_finish.spef
foreach {corner scale} $corner_capacitance {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $flow_dir/10_finish.spef > $flow_dir/10_finish.$corner.spef
  read_spef -corner $corner $flow_dir/10_finish.$corner.spef
}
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
  > $flow_dir/10_finish.setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded \
  > $flow_dir/10_finish.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/10_finish.drv.rpt

# SRAM clock arrivals against the registers' mean
set report [open $flow_dir/10_finish.clock.rpt w]
foreach corner {slow fast} {
  puts $report [format "%-5s register mean         CLK   %.3f ns" $corner [mean_clock_arrival core_clk $corner]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins [$inst getName]/A_CLK]]
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts $report [format "%-5s %-22s A_CLK %.3f ns" $corner [$inst getName] [expr {($early + $late) / 2.0}]]
  }
}
close $report
