source [file dirname [info script]]/setup.tcl

# placed timing by unit, slow corner
estimate_parasitics -placement
set report $flow_dir/paths.rpt
report_worst_slack -max > $report
report_tns >> $report

# the match loop: from the match unit's registers back to them
report_checks -path_delay max -from [get_cells u_match_unit.*] -to [get_cells u_match_unit.*] \
  -format full_clock_expanded -fields {fanout cap slew} >> $report

# the register file into the match unit
report_checks -path_delay max -from [get_cells u_cluster_regfile.*] -to [get_cells u_match_unit.*] \
  -format full_clock_expanded >> $report
