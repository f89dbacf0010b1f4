set ::clock_tree_built 1
set corner $::env(SDF_CORNER)
set corners [list $corner]
source flow/setup.tcl

read_spef -corner $corner $flow_dir/10_finish.$corner.spef

# arcs that case analysis turns off are written too, so that no cell keeps the models' zero delays
write_sdf -corner $corner -divider / -digits 4 -compute_unused_arcs $::env(SDF)

# port timing for the bench: clock insertion at the registers, and how long before a clock edge at the port a
# reset must end for that edge to find the synchronizer's first stage released
set timing [open $::env(SDF_PORT_TIMING) w]
foreach clock {core_clk ring_clk} {
  puts $timing [format "%s %.4f" $clock [mean_clock_arrival $clock $corner]]
}
foreach {port clock synchronizer} {core_rst_n core_clk u_core_reset_sync ring_rst_n ring_clk u_ring_reset_sync} {
  with_output_to_variable path {report_checks -from [get_ports $port] -to [get_pins $synchronizer.stage1*/RESET_B] -digits 4}
  with_output_to_variable clock_arrival {report_arrival -digits 4 [get_pins $synchronizer.stage1*/CLK]}
  if {![regexp {([-0-9.]+)\s+data arrival time} $path -> arrival]
      || ![regexp {([-0-9.]+)\s+[-0-9.]+\s+library recovery time} $path -> recovery]
      || ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):" $clock_arrival -> early]} {
    error "no recovery path from $port to $synchronizer"
  }
  puts $timing [format "%s %.4f" $port [expr {$arrival - $recovery - $early}]]
}
close $timing

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
