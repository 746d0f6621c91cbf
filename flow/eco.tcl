set previous 7_route
source flow/corners.tcl
source flow/corner_repair.tcl

# REPAIR
# The route stage already repairs on each corner's wires, so this stage takes only what remains
set_period_price $eco_area_per_period
set report [open $build/reports/7_eco.rpt w]
repair_on_corner_wires 7_eco $eco_setup_margin $eco_hold_margin $eco_rounds $report
repair_electrical_on_corner_wires 7_eco $report

# LATE CELLS
# A logic cell on a path that misses the crosstalk bound moves to the median of the other pins on its
# signal nets, where that shortens its nets by more than min_gain um. Repair placed new gates where
# a path doubled back: the way-1 hit merge ran 490 um south, back north and south again, 1,360 um
# longer than through the median, and with its coupling counted twice it missed by 1.4 ns, which no
# size of its cells could mend (run top-reset-1). Repeaters, registers, clock gates and cells fixed in
# place stay where they are, as does a cell whose median lies in a fenced region other than its own.
# A grouped cell leaves its region only when none of its nets' other cells is in its group: joined to
# a way channel's group for standing near it, the merge gate had been legalised 450 um north of its
# pins, inside the channel.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc other_points {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend points [pin_point $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc half_perimeter {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc median {values} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

# The fenced region that holds a point, or NULL
proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# The region of the cell's group, or NULL
proc own_region {inst} {
  if {[$inst getGroup] eq "NULL"} {
    return NULL
  }
  return [[$inst getGroup] getRegion]
}

# Whether any other cell on the cell's signal nets stands in the same group
proc shares_group {inst nets} {
  set group [$inst getGroup]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst && [[$iterm getInst] getGroup] eq $group} {
        return 1
      }
    }
  }
  return 0
}

proc pull_late_cells {slack_max min_gain} {
  set block [ord::get_db_block]
  set candidates [dict create]
  foreach path [find_timing_paths -path_delay max -scene slow -slack_max $slack_max -group_path_count 100000 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst ne "NULL"} {
          dict set candidates [$inst getName] $inst
        }
      }
    }
  }
  set moved 0
  set gained 0.0
  dict for {name inst} $candidates {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] ||
        [regexp {^sg13g2_(buf|inv|dly|slgcp|lgcp|sdf|df|dl|tie|antenna|fill|decap)} [$master getName]]} {
      continue
    }
    set nets {}
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend nets $net
        foreach point [other_points $net $inst] {
          lappend xs [lindex $point 0]
          lappend ys [lindex $point 1]
        }
      }
    }
    if {![llength $xs]} {
      continue
    }
    set box [$inst getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set there [list [median $xs] [median $ys]]
    set region [region_at {*}$there]
    if {$region ne [own_region $inst]} {
      if {$region ne "NULL" || [shares_group $inst $nets]} {
        continue
      }
    }
    set gain 0
    foreach net $nets {
      set others [other_points $net $inst]
      incr gain [expr {[half_perimeter [concat $others [list $here]]] - [half_perimeter [concat $others [list $there]]]}]
    }
    set gain [ord::dbu_to_microns $gain]
    if {$gain > $min_gain} {
      if {[$inst getGroup] ne "NULL" && $region eq "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      puts [format "pull %s (%s): %.1f um shorter" $name [$master getName] $gain]
      $inst setLocation [expr {[lindex $there 0] - ([$box xMax] - [$box xMin]) / 2}] \
        [expr {[lindex $there 1] - ([$box yMax] - [$box yMin]) / 2}]
      incr moved
      set gained [expr {$gained + $gain}]
    }
  }
  return [list $moved [dict size $candidates] $gained]
}

# CROSSTALK BOUND
# Flat timing also holds both levels to a bound on crosstalk: each net's coupling counted twice on
# late paths and not at all on early ones. The same rounds repair on that reading of the files, and
# the cells that they add are named apart, since the buffer count leaves them out.
if {[info exists crosstalk_rounds]} {
  set before [cell_names]
  set coupling_factors {2 0}
  set_period_price $crosstalk_area_per_period
  puts $report "crosstalk bound: coupling x2 late, x0 early"
  # Victims: the long signal nets on the paths that miss the bound are routed again at twice the
  # layers' spacing and repaired, pass by pass, since repair alone left deep paths up to 1 ns short
  # The slices are timed by their views here, which count the coupling inside them once, while flat
  # timing counts it twice: a slice's flop to the top's scan_out[4] missed the bound by 0.196 ns
  # through the slice's own output net, with the ECO's reading met (run crosstalk-2). The top outputs
  # that slices drive are therefore held to their output delays and the slices' loss under the bound
  # in these passes.
  if {[info exists crosstalk_slice_outputs]} {
    foreach {ports delay} $crosstalk_slice_outputs {
      set_output_delay {*}[at_mean_arrival clk] -max -add_delay [expr {$delay + $crosstalk_slice_allowance}] [get_ports $ports]
    }
  }
  create_ndr -name $crosstalk_rule_name -spacing *2 -width *1
  set rule [[ord::get_db_block] findNonDefaultRule $crosstalk_rule_name]
  for {set pass 1} {$pass <= $crosstalk_passes} {incr pass} {
    corner_slacks 7_eco_victims_$pass
    set victims [dict create]
    foreach path [find_timing_paths -path_delay max -scene slow -slack_max $crosstalk_setup_margin \
      -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [ord::dbu_to_microns [$wire getLength]] >= $crosstalk_victim_length} {
          dict set victims [$net getName] $net
        }
      }
    }
    puts $report "crosstalk pass $pass: [dict size $victims] victim nets over $crosstalk_victim_length um on $crosstalk_rule_name"
    if {![dict size $victims]} {
      break
    }
    global_route -start_incremental
    if {[info exists crosstalk_pull_gain]} {
      lassign [pull_late_cells $crosstalk_setup_margin $crosstalk_pull_gain] moved cells gained
      puts $report [format "crosstalk pass %d: %d of %d cells on late paths moved, %.0f um shorter before legalising" \
        $pass $moved $cells $gained]
      detailed_placement
      check_placement
    }
    dict for {name net} $victims {
      $net setNonDefaultRule $rule
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/7_eco_victims_drc.rpt
    finish_routing
    check_routed_wires
    repair_on_corner_wires 7_eco_crosstalk_$pass $crosstalk_setup_margin $crosstalk_hold_margin $crosstalk_rounds $report
  }
  # BLOCK CLOCK LEAVES
  # The four slices are one hardened block with one set of port budgets, so the top should clock
  # their pins alike. The tree builder sizes each slice's leaf as its clustering gives, and it clocked
  # u_slice3 0.18 ns after u_slice0 (buf_4 leaf one level deeper), so slice 3's credit needed 3.427
  # ns of its 3.4 ns output budget (run top-credit-2). Sized in the tree stage, the leaves moved the
  # crosstalk passes, which then diverged (run top-antenna-1). Here, on the routed layout after the
  # passes, each leaf that drives a slice's clock pin alone takes the cell of block_clock_leaf_cells
  # that clocks the pin earliest at the slow corner on the passes' last extraction, if that gains at
  # least block_clock_leaf_gain over the as-built cell, and only what that moves is routed again. The slices stand ahead of the top's flops by about their own insertion, so
  # an earlier pin costs no skew.
  if {[info exists block_clock_leaf_cells]} {
    unset coupling_factors
    corner_slacks 7_eco_leaves_0
    set placed_cells [cell_names]
    global_route -start_incremental
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || ![dict exists $block_insertion [$master getName]]} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$term isInputSignal]} {
          continue
        }
        set sta_pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        set loads [llength [lmap t [$net getITerms] { if {[$t isInputSignal]} { set t } else continue }]]
        set leaf [$net getFirstOutput]
        if {$loads != 1 || $leaf eq "NULL"} {
          puts $report [format "leaf: %s has %d loads on %s, left as built" [get_full_name $sta_pin] $loads [$net getName]]
          continue
        }
        set leaf_name [[$leaf getInst] getName]
        set built [[[$leaf getInst] getMaster] getName]
        set built_at [clock_latency $sta_pin slow]
        set best {}
        foreach cell $block_clock_leaf_cells {
          replace_cell [get_cells $leaf_name] $cell
          set arrival [clock_latency $sta_pin slow]
          if {$best eq {} || $arrival < [lindex $best 1]} {
            set best [list $cell $arrival]
          }
        }
        if {$built_at - [lindex $best 1] < $block_clock_leaf_gain} {
          set best [list $built $built_at]
        }
        replace_cell [get_cells $leaf_name] [lindex $best 0]
        puts $report [format "leaf: %-14s %-18s %-13s %.3f ns -> %-13s %.3f ns" [get_full_name $sta_pin] $leaf_name \
          $built $built_at {*}$best]
      }
    }
    join_groups $placed_cells
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/7_eco_leaves_drc.rpt
    finish_routing
    check_routed_wires
    set coupling_factors {2 0}
    lassign [corner_slacks 7_eco_leaves_1] setup hold tns
    puts $report [format "leaves: crosstalk bound setup %.3f ns (TNS %.3f), hold %.3f ns" $setup $tns $hold]
  }

  # The victims' detailed routes leave antenna violations that the route stage's rounds had cured:
  # five Metal4 nets at ratios 220 to 395 after five passes (run signoff-14-1). The same rounds as in
  # the route stage follow, each only while violations remain.
  # For these rounds and the checks after them, each input of the blocks that antenna_block_masters
  # names counts its gate area on every layer, as sign-off's check reads the block's abstract. The
  # abstract gives the layer at which the block's own wiring first reaches the gate, and read so the
  # check passed a Metal4 net into u_slice1 at ratio 882.99 at sign-off (run antenna-lef-1). The
  # passes keep the abstract's own reading: with a copy read from the floorplan on, the router's own
  # antenna cures moved their detailed routes, and they took five passes instead of two (run
  # top-antenna-2).
  if {[info exists antenna_block_masters]} {
    set gates 0
    foreach name $antenna_block_masters {
      foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        set model [$mterm getDefaultAntennaModel]
        if {$model eq "NULL"} {
          continue
        }
        foreach entry [$model getGateArea] {
          lassign $entry area layer
          if {$layer ne "NULL"} {
            $model addGateAreaEntry $area
            incr gates
          }
        }
      }
    }
    puts $report "antenna: $gates block input gate areas counted on every layer"
  }
  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    check_placement
    detailed_route -output_drc $build/reports/7_eco_antenna_drc.rpt -verbose 1
    finish_routing
  }
  check_antennas -report_file $build/reports/7_eco_antenna.rpt
  unset coupling_factors
  set added 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      $inst rename "xtalk_[$inst getName]"
      incr added
    }
  }
  puts $report "crosstalk bound: $added cells added"
  repair_electrical_on_corner_wires 7_eco_crosstalk $report
}
close $report
puts [exec cat $build/reports/7_eco.rpt]

write_db $build/7_eco.odb
