# routed wires extracted as the ECO stage extracts them, each corner with its own capacitance scale
proc extract_routed {name} {
  set tech [ord::get_db_tech]
  set lef_ohms {}
  foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    dict set lef_ohms $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $::flow_dir/$name.spef
  foreach {corner scale} $::corner_capacitance {
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::flow_dir/$name.spef > $::flow_dir/$name.$corner.spef
    read_spef -corner $corner $::flow_dir/$name.$corner.spef
    file delete $::flow_dir/$name.$corner.spef
  }
  file delete $::flow_dir/$name.spef
  dict for {layer ohms} $lef_ohms { [$tech findLayer $layer] setResistance $ohms }
}
