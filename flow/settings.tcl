# floorplan
set row_height 3.78
set site_width 0.48
set core_width 2383.68
set core_height 1190.70
set utilization 0.50
set utilization_tolerance 0.02
set utilization_after_place 0.017
set die_margin_x 4.80
set die_margin_y 3.78
set macro_halo 10.0
set west_pin_zone 60.0
set clock_gap 60.0
set north_strip_width 2050.0
set east_register_zone 100.0
set band_offset 30.0
set pin_pitch 4.8
set regfile_x0 0.33
set regfile_x1 0.63
set regfile_y0 0.45
set regfile_y1 0.90
set network_density 0.45
set network_height 260.0
set network_offset 440.0
set network_gap_rows 4

# scan
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set core_chains 8
set sync_first_stages {*.meta* *.stage1*}

# placement
set place_density 0.60
set port_register_reach 50.0
set setup_margin 0.05
set sram_register_rows 2

# cell-area budget of the repairs, in percent of the core with the SRAMs: placement and the clock tree stop
# short of global routing's, which stops short of the utilization window's 52%
set repair_max_utilization 51.3
set route_max_utilization 51.9

# power grid
set rail_width 0.44
set strap_tm1_width 2.2
set strap_tm1_pitch 200.0
set strap_tm1_spacing 20.0
set strap_tm1_offset 20.0
set sram_m5_width 1.8
set sram_m5_pitch 10.08

# routing, TopMetal1 and TopMetal2 carry no signal
set min_route_layer Metal2
set max_route_layer Metal5

# clock tree and repair after it
set port_buffer sg13g2_buf_2
set cts_cluster_size 8
set cts_max_skew 0.25
set sram_clock_lead 0.4
set sram_tap_window_min 0.1
set sram_tap_window_max 0.4
set sram_clock_buffer sg13g2_buf_8
set gate_reach 60.0
set hold_margin 0.1

# global routing
set layer_adjustment {Metal2 0.3 Metal3 0.3 Metal4 0.0 Metal5 0.1}

# detailed routing, seconds
set droute_time_limit 3000

# finishing
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}

# metal fill, um kept clear round the SRAMs below Metal5 and round each signal pin
set fill_sram_margin 1.0
set fill_pin_margin 2.0

# chip's TopMetal2 grid, as the drop analysis assumes it: horizontal straps at the largest pitch that the slice
# accepts, VDD a whole pitch above the south edge and VSS half a pitch, so that VDD has the longest one-sided run
set chip_tm2_pitch 200.0
set chip_tm2_width 4.0
set chip_tm2_vdd_offset 200.0
set chip_tm2_vss_offset 100.0
