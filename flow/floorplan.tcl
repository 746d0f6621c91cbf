source flow/load.tcl
source flow/geometry.tcl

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

# Cell area of the instances that match, or of those named in the dict, with every flop at its scan
# twin's size
proc cell_area {pattern {names {}}} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[dict size $names] ? ![dict exists $names [$inst getName]] : ![string match $pattern [$inst getName]]} {
      continue
    }
    if {[regexp {^sg13g2_(dfrbpq?_[0-9])$} [$master getName] -> flop]} {
      set master [$db findMaster sg13g2_s$flop]
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# Holds the instances that match any of the patterns, or are named in the dict, inside the box.
# An instance already held elsewhere stays there.
proc hold_in_region {name box patterns {names {}}} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[dict exists $names [$inst getName]]} {
      $group addInst $inst
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        break
      }
    }
  }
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
# TopMetal1's width and spacing are 1.64 um each, so its tracks are 3.28 um apart. On the LEF's 2.28 um
# pitch, 320 of the router's markers after repair on extracted wires stood on it (run top-route-5).
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set block [ord::get_db_block]
set core [$block getCoreArea]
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
}

if {$level eq "fw_top"} {
  # SLICES
  # All four in R0, so they share one pin order, stacked down the west edge with slice 0 north
  set slice_master [[lindex [macros_named *u_slice*] 0] getMaster]
  set slice_width [um [$slice_master getWidth]]
  set slice_height [um [$slice_master getHeight]]
  foreach inst [macros_named *u_slice*] {
    regexp {u_slice([0-9])} [$inst getName] -> s
    set slice_y($s) [expr {$die_height - $slice_margin - ($s + 1) * $slice_height - $s * $slice_channel}]
    place_macro_at $inst $slice_x $slice_y($s) R0
  }

  # WEST PORT ROWS
  # The rows west of the slices hold the header ports' buffers alone
  set west [odb::dbRegion_create $block port_rows]
  $west setRegionType EXCLUSIVE
  odb::dbBox_create $west [ord::microns_to_dbu $core_x0] [ord::microns_to_dbu $core_y0] \
    [ord::microns_to_dbu [expr {$slice_x - $port_row_gap}]] [ord::microns_to_dbu $core_y1]
  odb::dbGroup_create $west port_rows

  # MACRO COLUMN
  # Each way's key macro (pins down) faces its state macro (pins up) across the way's channel.
  # Ways 0 and 1 stack down from the north edge, ways 3 and 2 up from the south edge, and the
  # bucket macro heads the centre band with its pins facing the central pipeline.
  set spine_x0 [expr {$slice_x + $slice_width}]
  set spine_x1 [expr {$spine_x0 + $spine_width}]
  set column_x [expr {$spine_x1 + $macro_halo}]
  set sram_master [[lindex [macros_named *u_bucket*] 0] getMaster]
  set sram_width [um [$sram_master getWidth]]
  set sram_height [um [$sram_master getHeight]]

  # WAY CHANNELS
  # Each way's registers and the logic that only they feed, or that only feeds them, stand in its
  # channel, so that only the way's narrow results and the broadcast key cross the macros. The
  # channel holds the read strips and enough rows for the rest at the target, with one row spare
  # for the row grid.
  set way_cells 0.0
  set way_rows 0
  foreach w {0 1 2 3} {
    # A way's own logic: its named cells and macros, then every unnamed cell whose inputs all come from
    # the way, or whose loads all lie in it, until nothing more is found
    set own [dict create]
    foreach inst [$block getInsts] {
      foreach pattern [list u_way$w/* u_way${w}_*] {
        if {[string match $pattern [$inst getName]]} {
          dict set own [$inst getName] 1
        }
      }
    }
    for {set pass 0} {$pass < 16} {incr pass} {
      set before [dict size $own]
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_* $name] || [[$inst getMaster] isBlock] || [dict exists $own $name]} {
          continue
        }
        set fed 1
        set inputs 0
        set loads 0
        set drives 1
        foreach pin [$inst getITerms] {
          set net [$pin getNet]
          if {$net eq "NULL"} {
            continue
          }
          if {[$pin isInputSignal]} {
            incr inputs
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![dict exists $own [[$driver getInst] getName]]} {
              set fed 0
            }
          } elseif {[$pin isOutputSignal]} {
            foreach load [$net getITerms] {
              if {[$load isInputSignal]} {
                incr loads
                if {![dict exists $own [[$load getInst] getName]]} {
                  set drives 0
                }
              }
            }
            if {[llength [$net getBTerms]]} {
              set drives 0
            }
          }
        }
        if {($fed && $inputs) || ($drives && $loads)} {
          dict set own $name 1
        }
      }
      if {[dict size $own] == $before} {
        break
      }
    }
    set way_logic($w) $own
    set area [cell_area {} $way_logic($w)]
    set reads [expr {[cell_area u_way$w/key_word_q*] + [cell_area u_way$w/state_word_q*]}]
    set way_cells [expr {$way_cells + $area}]
    set rows [expr {int(ceil(($area - $reads) / $region_utilisation / $sram_width / 3.78))}]
    set way_rows [expr {max($way_rows, $rows + 2 * $read_strip_rows)}]
    puts [format "way %d: %d cells, %.0f um2" $w [dict size $way_logic($w)] $area]
  }
  set way_channel [expr {max($least_way_channel, ($way_rows + 1) * 3.78 + 2 * $macro_halo)}]
  set pair_height [expr {2 * $sram_height + $way_channel + 2 * $macro_halo}]

  foreach w {0 1 2 3} {
    if {$w < 2} {
      set pair_top [expr {$core_y1 - $w * $pair_height}]
    } else {
      set pair_top [expr {$core_y0 + (4 - $w) * $pair_height}]
    }
    set key_y($w) [expr {$pair_top - $macro_halo - $sram_height}]
    set state_y($w) [expr {$key_y($w) - $way_channel - $sram_height}]
    place_macro_at [macros_named *u_way${w}_key*] $column_x $key_y($w) R0
    place_macro_at [macros_named *u_way${w}_state*] $column_x $state_y($w) MX
  }
  set band_y0 [expr {$key_y(2) + $sram_height + $macro_halo}]
  set band_y1 [expr {$state_y(1) - $macro_halo}]
  set bucket_y [expr {$band_y1 - $macro_halo - $sram_height}]
  place_macro_at [macros_named *u_bucket*] $column_x $bucket_y R0

  # CELL REGIONS
  # The strip east of the slices is open to cells only in the way channels, in a box of the spine
  # beside each slice's east pins (its receive queue), and in the centre band under the bucket
  # macro. The rest stays routing channel under placement blockage. Each channel and queue box holds
  # its own unit's cells alone, at the target utilisation. The band holds all other cells at the
  # target, counting flops at their scan size.
  set channel_area 0.0
  set open {}
  foreach w {0 1 2 3} {
    set box [list $column_x [expr {$state_y($w) + $sram_height + $macro_halo}] \
      [expr {$column_x + $sram_width}] [expr {$key_y($w) - $macro_halo}]]
    lappend open $box

    # Only whole rows fit between the halos
    lassign $box x0 y0 x1 y1
    set y0 [expr {$core_y0 + ceil(($y0 - $core_y0) / 3.78) * 3.78}]
    set y1 [expr {$core_y0 + floor(($y1 - $core_y0) / 3.78) * 3.78}]
    set channel_area [expr {$channel_area + ($x1 - $x0) * ($y1 - $y0)}]

    # The read data registers sit in strips against the macros' pins, since the read takes most of
    # the cycle. The rows between the strips hold the rest of the way.
    set strip [expr {$read_strip_rows * 3.78}]
    hold_in_region way${w}_key [list $x0 [expr {$y1 - $strip}] $x1 $y1] u_way$w/key_word_q*
    hold_in_region way${w}_state [list $x0 $y0 $x1 [expr {$y0 + $strip}]] u_way$w/state_word_q*
    hold_in_region way$w [list $x0 [expr {$y0 + $strip}] $x1 [expr {$y1 - $strip}]] {} $way_logic($w)
  }

  # The slices' halos take the first 10 um of the spine from rows
  set queue_cells 0.0
  set queue_x0 [expr {$spine_x0 + $macro_halo}]
  set queues {}
  foreach s [array names slice_y] {
    # Unnamed cells whose inputs all come from the queue, or from cells already found, such as its read
    # select, go into the box too
    set queue_logic [dict create]
    for {set pass 0} {$pass < 3} {incr pass} {
      foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match u_* $name] || [[$inst getMaster] isBlock] || [dict exists $queue_logic $name]} {
          continue
        }
        set inputs 0
        set fed 1
        foreach pin [$inst getITerms] {
          if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
            continue
          }
          incr inputs
          set driver [[$pin getNet] getFirstOutput]
          if {$driver eq "NULL"} {
            set fed 0
            break
          }
          set source [[$driver getInst] getName]
          if {![string match u_req_rx$s/* $source] && ![dict exists $queue_logic $source]} {
            set fed 0
            break
          }
        }
        if {$fed && $inputs} {
          dict set queue_logic $name 1
        }
      }
    }
    set queue_patterns [list u_req_rx$s/* {*}[dict keys $queue_logic]]
    set area 0.0
    foreach pattern $queue_patterns {
      set area [expr {$area + [cell_area $pattern]}]
    }
    set queue_cells [expr {$queue_cells + $area}]
    set width [expr {ceil($area / $region_utilisation / $queue_height / 0.48) * 0.48}]
    set middle [expr {$slice_y($s) + $slice_height / 2}]
    set box [list $queue_x0 [expr {$middle - $queue_height / 2}] [expr {$queue_x0 + $width}] [expr {$middle + $queue_height / 2}]]
    lappend open $box
    lappend queues $box
    hold_in_region queue$s $box $queue_patterns
  }

  # The band hangs from the bucket macro's halo, so its read registers sit at its pins. Queue boxes
  # that reach into it are fenced, so the band grows by what they take.
  set band_top [expr {$bucket_y - $macro_halo}]
  set band_area [expr {([cell_area *] - $queue_cells - $way_cells) / $region_utilisation}]
  set band_width [expr {$core_x1 - $queue_x0}]
  set band_open_height $least_band_height
  for {set pass 0} {$pass < 4} {incr pass} {
    set taken 0.0
    foreach box $queues {
      lassign $box x0 y0 x1 y1
      set taken [expr {$taken + ($x1 - $x0) * max(0.0, min($y1, $band_top) - max($y0, $band_top - $band_open_height))}]
    }
    set band_open_height [expr {max($least_band_height, ($band_area + $taken) / $band_width)}]
  }
  lappend open [list $spine_x0 [expr {$band_top - $band_open_height}] $core_x1 $band_top]
  puts [format "cell regions: way channels %.0f um2, queue cells %.0f um2, centre band %.1f um tall" $channel_area $queue_cells $band_open_height]
  if {$band_top - $band_open_height < $band_y0} {
    error [format "the centre band needs %.1f um more than lies between the ways" [expr {$band_y0 - $band_top + $band_open_height}]]
  }

  # The rest of the strip gets hard placement blockages, one for each run of closed grid cells
  set xs [list $spine_x0 $core_x1]
  set ys [list $core_y0 $core_y1]
  foreach box $open {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [lindex $ys $j+1]
    set start ""
    for {set i 0} {$i < [llength $xs]} {incr i} {
      set x [lindex $xs $i]
      set closed 0
      if {$i < [llength $xs] - 1} {
        set closed 1
        set xm [expr {($x + [lindex $xs $i+1]) / 2}]
        set ym [expr {($y0 + $y1) / 2}]
        foreach box $open {
          lassign $box bx0 by0 bx1 by1
          if {$xm > $bx0 && $xm < $bx1 && $ym > $by0 && $ym < $by1} {
            set closed 0
          }
        }
      }
      if {$closed && $start eq ""} {
        set start $x
      } elseif {!$closed && $start ne ""} {
        create_blockage -region [list $start $y0 $x $y1]
        set start ""
      }
    }
  }

}

# ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

if {$level eq "fw_slice"} {
  # SLICE ROUTING CHANNEL
  # The outline is frozen, so the rows that the cells do not need at the target are closed, in whole
  # rows from the north-west corner down and west of the action macro's halo. No pin and no macro pin
  # face that corner, and it stays routing channel under placement blockage. The open area is read
  # from the cut rows less blockages, as the floorplan check reads it.
  set row_area 0.0
  set closed 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      set density [$blockage getMaxDensity]
      set width [expr {min([$box xMax], [$b xMax]) - max([$box xMin], [$b xMin])}]
      set height [expr {min([$box yMax], [$b yMax]) - max([$box yMin], [$b yMin])}]
      if {![$blockage isSoft] && $width > 0 && $height > 0} {
        set share [expr {$density > 0 ? 1.0 - $density / 100.0 : 1.0}]
        set closed [expr {$closed + $share * [um $width] * [um $height]}]
      }
    }
  }
  set open_area [expr {$row_area - $closed}]
  set needed [expr {[cell_area *] / $target_utilisation}]

  set channel_x1 [expr {$act_x - $macro_halo}]
  set channel_rows [expr {max(0, int(round(($open_area - $needed) / ($channel_x1 - $core_x0) / 3.78)))}]
  set channel_y0 [expr {$core_y1 - $channel_rows * 3.78}]
  if {$channel_y0 < ($core_y0 + $core_y1) / 2} {
    error [format "the routing channel for %.0f um2 of surplus rows would reach the header pins" \
      [expr {$open_area - $needed}]]
  }
  if {$channel_rows > 0} {
    create_blockage -region [list $core_x0 $channel_y0 $channel_x1 $core_y1]
  }
  puts [format "slice routing channel: %d rows, %.1f um deep; %.0f um2 open before it, %.0f um2 needed" \
    $channel_rows [expr {$core_y1 - $channel_y0}] $open_area $needed]
}

# The slices' halo leaves only slivers of rows in the west margin, so its rows are laid again up to
# port_row_gap from the slices, with the orientation of the other rows at each height
if {$level eq "fw_top"} {
  set site [[lindex [$block getRows] 0] getSite]
  set x0 [ord::microns_to_dbu $core_x0]
  set x1 [ord::microns_to_dbu [expr {$slice_x - $port_row_gap}]]
  set sites [expr {($x1 - $x0) / [$site getWidth]}]
  set orients [dict create]
  set taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set orients [$box yMin] [$row getOrient]
    if {[$box xMin] == $x0 && [$box xMax] >= $x1} {
      dict set taken [$box yMin] 1
    } elseif {[$box xMin] == $x0} {
      odb::dbRow_destroy $row
    }
  }
  foreach y [lsort -integer [dict keys $orients]] {
    if {![dict exists $taken $y]} {
      odb::dbRow_create $block port_row_$y $site $x0 $y [dict get $orients $y] HORIZONTAL $sites [$site getWidth]
    }
  }
}

# PINS
# Every signal pin stands where release 1.2 has it, since the pins, the pin plan and the slice's
# abstract are the gateway's and the top's interface. The file is written by flow/pin_freeze.py.
source flow/pins_$level.tcl

report_design_area
write_db $build/2_floorplan.odb
