set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/fill_procs.tcl

place_fill_cells 10_fill
place_metal_fill
if {[llength [router_markers $flow_dir/10_fill.drc.rpt]]} {
  error "fill: the router's checker finds markers in the filled layout"
}
save_stage 10_fill
