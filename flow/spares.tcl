# SPARE CELLS
# Groups of spare gates for metal-only fixes, laid on a grid in every region where logic stands. A
# region's grid pitch starts at spare_pitch and shrinks until the region holds its share of groups.
# Gate inputs are tied low and the gates are kept through repair. The flop is left free, so that
# the tree clocks it and the stitch puts it on a chain. Its data is tied low and its reset high.
set spare_block [ord::get_db_block]
set spare_group_size 0
foreach {master count} $spare_cells {
  incr spare_group_size $count
}

# Open area of a region: a fenced group's boxes, or the core outside every group
proc spare_boxes {name} {
  set block [ord::get_db_block]
  set group [$block findGroup $name]
  if {$group ne "NULL"} {
    return [[$group getRegion] getBoundaries]
  }
  return [list [$block getCoreArea]]
}

# Grid points of a region where a group fits. A group's cells stand in two rows around its point, in
# a window of 48 by 12 um that lies inside the core and clear of macros, their halos, hard blockages
# and, for the open area, every fenced region.
proc spare_points {name pitch} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu $::macro_halo]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set box [$blockage getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set fenced [expr {[$block findGroup $name] ne "NULL"}]
  if {!$fenced} {
    foreach group [$block getGroups] {
      foreach box [[$group getRegion] getBoundaries] {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set xs {}
  set ys {}
  foreach box [spare_boxes $name] {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set step [ord::microns_to_dbu $pitch]
  set columns [expr {max(1, int(ceil(double($x1 - $x0) / $step)))}]
  set rows [expr {max(1, int(ceil(double($y1 - $y0) / $step)))}]
  set half [ord::microns_to_dbu 24.0]
  set below [ord::microns_to_dbu 4.0]
  set above [ord::microns_to_dbu 8.0]
  set points {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set x [expr {$x0 + int(($i + 0.5) * ($x1 - $x0) / $columns)}]
      set y [expr {$y0 + int(($j + 0.5) * ($y1 - $y0) / $rows)}]
      set left [expr {$x - $half}]
      set right [expr {$x + $half}]
      set bottom [expr {$y - $below}]
      set top [expr {$y + $above}]
      if {$left < [$core xMin] || $right > [$core xMax] || $bottom < [$core yMin] || $top > [$core yMax]} {
        continue
      }
      if {$fenced} {
        set inside 0
        foreach box [spare_boxes $name] {
          if {$left >= [$box xMin] && $right <= [$box xMax] && $bottom >= [$box yMin] && $top <= [$box yMax]} {
            set inside 1
          }
        }
        if {!$inside} {
          continue
        }
      }
      set free 1
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$left < $kx1 && $right > $kx0 && $bottom < $ky1 && $top > $ky0} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc spare_row_at {y} {
  set best NULL
  set least -1
  foreach row [[ord::get_db_block] getRows] {
    set distance [expr {abs([[$row getBBox] yMin] - $y)}]
    if {$least < 0 || $distance < $least} {
      set best $row
      set least $distance
    }
  }
  return $best
}

proc spare_tie {name master} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  return [list $inst $net]
}

# One group at a point of a region: gates in the row of the point, the flop and the ties in the row
# above
proc spare_group {region index x y} {
  global spare_block spare_cells spare_flop spare_clock placed_cells
  set group [$spare_block findGroup $region]
  set enable NULL
  if {$group ne "NULL"} {
    set enable [$spare_block findNet "${region}_scan_en"]
  }
  if {$enable eq "NULL"} {
    set enable [[$spare_block findBTerm scan_en] getNet]
  }
  set prefix [format "spare_%s_%02d" $region $index]
  lassign [spare_tie ${prefix}_tielo sg13g2_tielo] low_cell low
  lassign [spare_tie ${prefix}_tiehi sg13g2_tiehi] high_cell high
  set row [spare_row_at $y]
  set above [spare_row_at [expr {[[$row getBBox] yMax] + 1}]]
  set gates {}
  set rest [list $low_cell $high_cell]
  foreach {master count} $spare_cells {
    set kind [regsub {^sg13g2_(.*)_[0-9]+$} $master {\1}]
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $spare_block [[ord::get_db] findMaster $master] "${prefix}_${kind}_$k"]
      if {$master eq $spare_flop} {
        [$inst findITerm D] connect $low
        [$inst findITerm RESET_B] connect $high
        [$inst findITerm CLK] connect $spare_clock
        [$inst findITerm SCE] connect $enable
        [$inst findITerm Q] connect [odb::dbNet_create $spare_block "[$inst getName]_q"]
        lappend rest $inst
      } else {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            $pin connect $low
          }
        }
        lappend gates $inst
      }
    }
  }
  foreach cells [list $gates $rest] line [list $row $above] {
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $cells {
      $inst setOrient [$line getOrient]
      $inst setLocation $left [[$line getBBox] yMin]
      $inst setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      incr left [[$inst getMaster] getWidth]
    }
  }
  foreach inst [concat $gates [list $low_cell $high_cell]] {
    set_dont_touch [get_cells [$inst getName]]
  }
  set_dont_touch [get_nets [list [$low getName] [$high getName]]]
  foreach inst [concat $gates $rest] {
    dict set placed_cells [$inst getName] 1
  }
}

set spare_total 0
set spare_clock [[$spare_block findBTerm clk] getNet]
set spare_points_used [dict create]
set spare_groups [dict create]
foreach region $spare_regions {
  set group [$spare_block findGroup $region]
  set region_cells 0
  foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {($group ne "NULL" && [$inst getGroup] eq $group) || ($group eq "NULL" && [$inst getGroup] eq "NULL")} {
      incr region_cells
    }
  }
  set share [expr {int(ceil($spare_share * $region_cells / $spare_group_size))}]
  set pitch $spare_pitch
  set points [spare_points $region $pitch]
  while {[llength $points] < max(1, $share) && $pitch > 20.0} {
    set pitch [expr {$pitch * 0.95}]
    set points [spare_points $region $pitch]
  }
  if {![llength $points]} {
    error "no room for spare cells in $region"
  }

  # One group at each point
  set index 0
  foreach point $points {
    lassign $point x y
    spare_group $region $index $x $y
    dict lappend spare_points_used $region $point
    incr index
  }
  dict set spare_groups $region $index
  incr spare_total [expr {$index * $spare_group_size}]
  puts [format "spare cells: %s has %d groups at a pitch of %.0f um (share %d)" $region $index $pitch $share]
}
# COVERAGE
# Registers are placed before the groups and move with every change of timing, so the grid alone can
# leave one beyond spare_reach: at the top, u_top_cfg.slice_wr_addr[6] stood 233 um from the nearest
# spare flop once the slice's views changed (run ci-trial-16). A register farther than spare_cover
# from every group's point gets a group of its own region at the nearest free point of a fine grid,
# which leaves the flop's offset from its point and legalisation within the reach.
set spare_fine_points [dict create]
set spare_added 0
foreach inst [$spare_block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set group [$inst getGroup]
  set region ""
  foreach wanted $spare_regions {
    set fence [$spare_block findGroup $wanted]
    if {($fence eq "NULL" && $group eq "NULL") || ($fence ne "NULL" && $fence eq $group)} {
      set region $wanted
    }
  }
  if {$region eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set least -1
  foreach used [dict values $spare_points_used] {
    foreach point $used {
      set span [distance $x $y {*}$point]
      if {$least < 0 || $span < $least} {
        set least $span
      }
    }
  }
  if {$least >= 0 && [um $least] <= $spare_cover} {
    continue
  }
  if {![dict exists $spare_fine_points $region]} {
    dict set spare_fine_points $region [spare_points $region $spare_fine_pitch]
  }
  set best {}
  set nearest -1
  foreach point [dict get $spare_fine_points $region] {
    lassign $point px py
    set clear 1
    foreach used [dict values $spare_points_used] {
      foreach other $used {
        lassign $other ox oy
        if {abs($px - $ox) < [ord::microns_to_dbu 60.0] && abs($py - $oy) < [ord::microns_to_dbu 16.0]} {
          set clear 0
        }
      }
    }
    set span [distance $x $y $px $py]
    if {$clear && ($nearest < 0 || $span < $nearest)} {
      set best $point
      set nearest $span
    }
  }
  if {![llength $best]} {
    error "no free point for a spare group near [$inst getName]"
  }
  set index [dict get $spare_groups $region]
  spare_group $region $index {*}$best
  dict lappend spare_points_used $region $best
  dict set spare_groups $region [expr {$index + 1}]
  incr spare_total $spare_group_size
  incr spare_added
  puts [format "spare cells: %s gets group %d at (%.1f, %.1f) for %s, %.0f um from the nearest group" $region $index \
    [um [lindex $best 0]] [um [lindex $best 1]] [$inst getName] [expr {$least < 0 ? -1 : [um $least]}]]
}
puts "spare cells: $spare_added groups added for coverage"
puts "spare cells: $spare_total"
