source flow/load.tcl

proc um {value} {
  ord::dbu_to_microns $value
}

proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Puts a macro's lower left corner exactly at x y, in microns, with no snapping
proc place_macro_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [ord::microns_to_dbu $x] - [$box xMin]}] [expr {2 * [ord::microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# OUTLINE
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# The platform's tracks miss the cells' grid on the lower layers, so they are made on it (0.48 by 0.42)
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [[ord::get_db_block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

if {$level eq "fw_slice"} {
  # SLICE MACROS
  # The vector macros sit flush east with their pins facing the rule logic between them, and the
  # action macro sits west of the upper one, so the encoder output has a short way to its address.
  set vec_hi [macros_named *u_vec_hi*]
  set vec_lo [macros_named *u_vec_lo*]
  set act [macros_named *u_act*]
  set sram_width [um [[$vec_hi getMaster] getWidth]]
  set sram_height [um [[$vec_hi getMaster] getHeight]]
  set act_width [um [[$act getMaster] getWidth]]
  set act_height [um [[$act getMaster] getHeight]]

  set vec_x [expr {$core_x1 - $sram_width}]
  place_macro_at $vec_hi $vec_x [expr {$core_y1 - $sram_height}] R0
  place_macro_at $vec_lo $vec_x $core_y0 MX
  set act_x [expr {$vec_x - 2 * $macro_halo - $act_width}]
  place_macro_at $act $act_x [expr {$core_y1 - $act_height}] R0

  # Room for the wires into the macros' pin rows: cells fill at most half of a strip in front of them
  create_blockage -max_density $pin_access_density -region [list \
    $act_x [expr {$core_y1 - $act_height - $macro_halo - $pin_access_depth}] \
    $core_x1 [expr {$core_y1 - $act_height - $macro_halo}]]
  create_blockage -max_density $pin_access_density -region [list \
    $vec_x [expr {$core_y0 + $sram_height + $macro_halo}] \
    $core_x1 [expr {$core_y0 + $sram_height + $macro_halo + $pin_access_depth}]]

  # SLICE PINS
  # Headers enter on the west edge, and all else, the top's interface, leaves on the east edge
  # between the two vector macros. The clock pin is at the middle of the east edge.
  set east_y0 [expr {$core_y0 + $sram_height + $macro_halo}]
  set east_y1 [expr {$core_y1 - $sram_height - $macro_halo}]
  place_pin -pin_name clk -layer [lindex $pin_layers 0] -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary

  set header [port_names {hdr_*}]
  set_io_pin_constraint -region left:* -pin_names $header
  foreach bus {hdr_data hdr_len hdr_port} {
    set_io_pin_constraint -group -order -pin_names [port_names "$bus\[*\]"]
  }

  set east [port_names {req_* cfg_* rst_n scan_* test_mode}]
  set_io_pin_constraint -region right:$east_y0-$east_y1 -pin_names $east
  foreach bus {req_key req_action req_len req_rule cfg_wr_data cfg_wr_addr} {
    set_io_pin_constraint -group -order -pin_names [port_names "$bus\[*\]"]
  }
}

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
place_pins -hor_layers $pin_layers -ver_layers Metal2 -min_distance $pin_spacing_tracks -min_distance_in_tracks

report_design_area
write_db $build/2_floorplan.odb
