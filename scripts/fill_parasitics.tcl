# openroad -exit scripts/fill_parasitics.tcl, with DEF (the final layout with its fill), GROUND_FILL (1 or 0) and
# SPEF (the output prefix): parasitics as the sign-off extracts them, at the typical corner and scaled for the others
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  if {[file exists $platform/lef/$master.lef]} {
    read_lef $platform/lef/$master.lef
  } else {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the extractor passes over fill, so with GROUND_FILL=1 each shape becomes a wire of VSS, which couples more
# than floating fill does; with GROUND_FILL=0 the fill stays out, as in the sign-off's extraction
set fills [$block getFills]
if {![llength $fills]} {
  error "fill_parasitics: the layout has no fill"
}
if {$::env(GROUND_FILL)} {
  set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  foreach fill $fills {
    set rect [$fill getRect]
    odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  }
  puts "fill_parasitics: [llength $fills] fill shapes grounded"
} else {
  puts "fill_parasitics: [llength $fills] fill shapes left out"
}

foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(SPEF).typ.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::env(SPEF).typ.spef > $::env(SPEF).$corner.spef
}
