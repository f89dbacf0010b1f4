source [file dirname [info script]]/setup.tcl

# buffer trees for scan_en, the resets and long scan wires, then legal places
estimate_parasitics -placement
repair_design_all_nets
global_connect
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# setup repair on the legal placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# placed timing, slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
  > $flow_dir/06_detail_place.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/06_detail_place.drv.rpt

save_stage 06_detail_place
write_def $flow_dir/06_detail_place.def
