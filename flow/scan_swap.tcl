source [file dirname [info script]]/setup.tcl

# every flop becomes its scan twin under the same name, with the enable on scan_en
# swapMaster refuses masters with more pins, so each flop is rebuilt and its nets and group carried over
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no net scan_en" }
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} { lappend flops $inst }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan }
}
set swapped [llength $flops]
global_connect

# anything that still looks like a plain flop or latch was not swapped
set left 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name] || [string match sg13g2_dl* $name]} {
    puts "scan swap: [$inst getName] ($name) has no scan twin"
    incr left
  }
}
puts "scan swap: $swapped flops swapped, $left left"
if {$left} { error "scan swap: $left flops have no scan twin" }

save_stage 03_scan_swap
