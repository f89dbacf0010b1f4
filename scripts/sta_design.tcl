# the slice at one corner in OpenSTA: its Liberty model under the wrapper when MODEL is set, otherwise the
# routed netlist with the kit's libraries and the SPEF, if one is given
set corner $::env(CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cells sram

if {[info exists ::env(MODEL)]} {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design slice_top
} else {
  read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
  foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
  }
  read_verilog $::env(NETLIST)
  link_design l2t_slice
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
  }
}
