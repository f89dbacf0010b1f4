# a routed layout with the upper half of the rows gone, one register file cell in the south-west corner and
# ev_data[0] on the north edge, which the floorplan check must refuse on four counts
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
set die [$block getDieArea]
set core [$block getCoreArea]

# outline and utilization
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $middle} { odb::dbRow_destroy $row }
}

# register file
foreach inst [$block getInsts] {
  if {[string match u_cluster_regfile.* [$inst getName]]} {
    $inst setLocation [$core xMin] [$core yMin]
    break
  }
}

# pins
set pin [lindex [[$block findBTerm {ev_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer Metal2] [expr {$x - 150}] [expr {[$die yMax] - 600}] [expr {$x + 150}] [$die yMax]

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
