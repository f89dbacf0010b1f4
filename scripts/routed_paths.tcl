# sta -exit scripts/routed_paths.tcl, with NETLIST, SPEF, CORNER (slow or fast), MODE (func, ring or shift), OUT and
# PERIOD, the core_clk period of the speed grade, which the mode SDCs take as the sign-off gives it
# one corner a session, so that each corner's delays stand alone
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CORNER)
set mode $::env(MODE)
set views {slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells sram
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach master {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram.lib
}
read_verilog $::env(NETLIST)
link_design l2t_slice
set ::clock_tree_built 1
set ::PERIOD $::env(PERIOD)
read_sdc [file dirname [info script]]/../constraints/l2t_slice.$mode.sdc
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

# worst path of each group, setup at the slow corner and hold at the fast one
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set srams [get_cells -hierarchical *u_macro]
set groups [list \
  all {} \
  sram_read [list -from $srams] \
  sram_inputs [list -to $srams] \
  match_loop [list -from [get_cells u_match_unit.*] -to [get_cells u_match_unit.*]] \
  ev_inputs [list -from [get_ports ev_*]] \
  rec_outputs [list -to [get_ports rec_*]]]
if {$mode eq "ring"} {
  lappend groups ring_in [list -from [get_ports ring_in]] ring_out [list -to [get_ports ring_out]] \
    core_to_ring [list -from [get_clocks core_clk] -to [get_clocks ring_clk]] \
    ring_to_core [list -from [get_clocks ring_clk] -to [get_clocks core_clk]]
}
if {$mode eq "shift"} {
  lappend groups scan_in [list -from [get_ports scan_in*]] scan_out [list -to [get_ports scan_out*]]
}

set file [open $::env(OUT) w]
puts $file "mode $mode, corner $corner, [expr {$delay eq "max" ? "setup" : "hold"}], core_clk [format %g [get_property [get_clocks core_clk] period]] ns"
foreach {name filter} $groups {
  set paths [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $file [format "%-14s no path" $name]
    continue
  }
  set path [lindex $paths 0]
  puts $file [format "%-14s %8.3f ns  %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# a core reset clears rec_valid through its own synchronizer's clear arc, which no check of the modes times
if {$mode eq "func"} {
  set sta_preset_clear_arcs_enabled 1
  set paths [find_timing_paths -unconstrained -from [get_ports core_rst_n] -to [get_ports rec_valid] \
    -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    puts $file "reset_to_rec_valid no path"
  } else {
    set points [get_property [lindex $paths 0] points]
    puts $file [format "reset_to_rec_valid %.3f ns" [get_property [lindex $points end] arrival]]
  }
  set sta_preset_clear_arcs_enabled 0
}
close $file

# the worst path in full
report_checks -path_delay $delay -format full_clock_expanded -digits 3 >> $::env(OUT)
