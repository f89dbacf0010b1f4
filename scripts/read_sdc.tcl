# sta -exit scripts/read_sdc.tcl, with CORNER, SDC and the design as scripts/sta_design.tcl reads it
source [file dirname [info script]]/sta_design.tcl
set ::l2t_slice_corner $corner
read_sdc $::env(SDC)
puts "read [file tail $::env(SDC)] at $corner: clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
