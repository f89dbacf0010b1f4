# gatesyn tools/synth.tcl OUT_DIR SDC MAC_LANES RTL_FILES..
lassign $argv out_dir sdc_file lanes
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# slow corner, SRAM views last
read_liberty -dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn* sg13g2_einvn*} \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

read_rtl -top l2t_slice -parameter MAC_LANES=$lanes -language 1800-2017 $rtl_files

# registers pair by name with the RTL for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# units stay apart so that every cell carries its unit's name, for the floorplan's regions and the unit table
set_keep_hierarchy {ev_receiver* cluster_engine* cluster_regfile* match_unit* object_builder* object_sorter*
  network* record_tx* ring_node* ring_bridge* config_regs* event_timer*}

link_design l2t_slice
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also where the enable is constant
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/l2t_slice.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
