source [file dirname [info script]]/setup.tcl

# the outline is fixed, so the floorplan only reports the utilization that the netlist gives
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%% before scan and repair" \
  $core_width $core_height $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]] \
  -core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]

set core_left $die_margin_x
set core_bottom $die_margin_y
set core_right [expr {$die_margin_x + $core_width}]
set core_top [expr {$die_margin_y + $core_height}]

# tracks on the cells' grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_route_layer-$max_route_layer

# macros by instance name
proc macro_of {name} {
  set inst [$::block findInst $name.u_macro]
  if {$inst eq "NULL"} { error "floorplan: no SRAM instance $name.u_macro" }
  return $inst
}
proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }
proc snap {value grid} { expr {round($value / $grid) * $grid} }

# north strip: parameter SRAMs with the clock gap between them, bias SRAM at the east end
set param0 [macro_of u_param_sram0]
set param1 [macro_of u_param_sram1]
set bias [macro_of u_bias_sram]
set north_y [expr {$core_top - [height_of $param0]}]
set param0_x [snap [expr {$core_left + $west_pin_zone}] $site_width]
set param1_x [snap [expr {$param0_x + [width_of $param0] + $clock_gap}] $site_width]
set bias_x [snap [expr {$core_right - $macro_halo - [width_of $bias]}] $site_width]
set bias_in_band [expr {$core_width < $north_strip_width || $bias_x < $param1_x + [width_of $param1] + 2 * $macro_halo}]
place_macro -macro_name [$param0 getName] -location [list $param0_x $north_y] -orientation R0 -exact
place_macro -macro_name [$param1 getName] -location [list $param1_x $north_y] -orientation R0 -exact

# the bias SRAM leaves the north strip when the core is too narrow, and then faces the lanes from the band
if {$bias_in_band} {
  set bias_x [snap [expr {$core_right - $east_register_zone - [width_of $bias]}] $site_width]
  set bias_y [snap [expr {$core_bottom + $core_height / 2.0 + $band_offset}] $row_height]
  puts "floorplan: core narrower than $north_strip_width um, bias SRAM placed in the band"
} else {
  set bias_y [expr {$core_top - [height_of $bias]}]
}
place_macro -macro_name [$bias getName] -location [list $bias_x $bias_y] -orientation R0 -exact

# south strip: weight SRAMs at the east end, mirrored so that their pins face the band
set x [expr {$core_right - $macro_halo}]
foreach name {u_weight_sram3 u_weight_sram2 u_weight_sram1 u_weight_sram0} {
  set inst [macro_of $name]
  set x [snap [expr {$x - [width_of $inst]}] $site_width]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation MX -exact
  set x [expr {$x - 2 * $macro_halo}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# rows cut round the macros, keep-out halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins: event stream west and record east, one row apart and centred on the band
proc place_column {ports x_edge y_centre pitch} {
  set y [expr {$y_centre - ([llength $ports] - 1) * $pitch / 2.0}]
  foreach port $ports {
    place_pin -pin_name $port -layer Metal3 -location [list $x_edge [expr {$y + $::row_height / 2.0}]] \
      -pin_size {0.6 0.3} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}
set band_centre [snap [expr {$core_bottom + $core_height / 2.0}] $row_height]
place_column [concat [bus ev_data 64] ev_valid ev_start ev_end] 0 $band_centre $row_height
place_column [concat [bus rec_data 64] rec_valid rec_start rec_end] [expr {$core_right + $die_margin_x}] \
  $band_centre $row_height

# north and south rows of pins in macro gaps, on Metal2
proc place_row {ports x_start y_edge pitch} {
  set x $x_start
  foreach port $ports {
    place_pin -pin_name $port -layer Metal2 -location [list $x $y_edge] -pin_size {0.3 0.6} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
set die_top [expr {$core_top + $die_margin_y}]
set clock_x [snap [expr {$param0_x + [width_of $param0] + $macro_halo + 4.8}] $site_width]
place_row {core_clk core_rst_n ring_clk ring_rst_n} $clock_x $die_top $pin_pitch

# ring and scan pins at the west end, south below north at the same x
set ring_x [snap [expr {$core_left + 4.8}] $site_width]
place_row [concat ring_out [bus scan_out 9] scan_en test_mode] $ring_x $die_top $pin_pitch
place_row [concat ring_in [bus scan_in 9]] $ring_x 0 $pin_pitch

# regions sized from their cells' area, each on the row and site grid
proc cell_area_of {patterns} {
  set area 0.0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
        break
      }
    }
  }
  return $area
}
proc add_region {name patterns box} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region {*}[lmap v $box { expr {round($v * $::dbu)} }]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "floorplan: region $name [lmap v $box { format %.2f $v }] holds $members cells"
}

# register file and comparators under the parameter SRAMs, its east edge where the match unit is placed
add_region regfile {u_cluster_regfile.*} [list \
  [snap [expr {$core_left + $core_width * $regfile_x0}] $site_width] \
  [snap [expr {$core_bottom + $core_height * $regfile_y0}] $row_height] \
  [snap [expr {$core_left + $core_width * $regfile_x1}] $site_width] \
  [snap [expr {$core_bottom + $core_height * $regfile_y1}] $row_height]]

# network with its MAC lanes in the band over the east weight SRAMs, a few rows above their output registers so
# that the registers' clock gates keep room for the tree below them
set weight_left [lindex [[macro_of u_weight_sram0] getLocation] 0]
set weight_right [[[macro_of u_weight_sram3] getBBox] xMax]
set weight_top [expr {[[[macro_of u_weight_sram0] getBBox] yMax] / double($dbu)}]
set network_centre [expr {($weight_left + $weight_right) / 2.0 / $dbu + $network_offset}]
set network_bottom [snap [expr {$weight_top + $macro_halo + ($sram_register_rows + $network_gap_rows) * $row_height}] $row_height]
set network_width [expr {[cell_area_of u_network.*] / $network_density / $network_height}]
add_region network {u_network.*} [list \
  [snap [expr {$network_centre - $network_width / 2.0}] $site_width] $network_bottom \
  [snap [expr {$network_centre + $network_width / 2.0}] $site_width] \
  [snap [expr {$network_bottom + $network_height}] $row_height]]

save_stage 01_floorplan
