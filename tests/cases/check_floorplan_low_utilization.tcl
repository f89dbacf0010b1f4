# the placed layout with standard cells of 5% of the core area removed, more than the utilization window is wide,
# which the window must refuse wherever in it the layout lies
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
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
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set target [expr {0.05 * [$core dx] * [$core dy]}]
set removed 0.0
foreach inst [$block getInsts] {
  if {$removed >= $target} break
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set removed [expr {$removed + double([$master getWidth]) * [$master getHeight]}]
  odb::dbInst_destroy $inst
}
puts [format "removed %.0f um2 of cells" [expr {$removed / $dbu / $dbu}]]

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
