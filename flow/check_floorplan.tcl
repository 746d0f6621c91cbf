set level $::env(LEVEL)
source flow/$level.tcl
read_db $::env(ODB)
source flow/geometry.tcl

set block [ord::get_db_block]
set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc overlap {box x0 y0 x1 y1} {
  set w [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set h [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$w > 0 && $h > 0 ? double($w) * $h : 0.0}
}

# CELLS AND MACROS
set macros {}
set cell_area 0.0
set flops 0
set scan_flops 0
set gates 0
set free_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      incr flops
    }
  } elseif {[string match sg13g2_df* $name]} {
    incr flops
  } elseif {$name eq "sg13g2_slgcp_1"} {
    incr gates
    if {[[$inst findITerm SCE] getNet] eq "NULL"} {
      incr free_gates
    }
  }
}

# UTILISATION
# Open area is the rows' area less hard blockages, and less the closed share of partial ones
set row_area 0.0
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows $box
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set closed 0.0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set density [$blockage getMaxDensity]
  set share [expr {$density > 0 ? 1.0 - $density / 100.0 : 1.0}]
  set b [$blockage getBBox]
  foreach box $rows {
    set closed [expr {$closed + $share * [overlap $box [$b xMin] [$b yMin] [$b xMax] [$b yMax]]}]
  }
}
# Rows of closed groups hold port buffers alone, so they are not open to the logic that the target sizes
foreach name $closed_groups {
  foreach b [[[$block findGroup $name] getRegion] getBoundaries] {
    foreach box $rows {
      set closed [expr {$closed + [overlap $box [$b xMin] [$b yMin] [$b xMax] [$b yMax]]}]
    }
  }
}
set dbu [$block getDbUnitsPerMicron]
set open_area [expr {($row_area - $closed) / $dbu / $dbu}]
set placed [expr {$cell_area / $open_area}]
puts [format "NOTE  placed utilisation %.1f%% (%.0f um2 of cells over %.0f um2 open to cells)" [expr {100 * $placed}] $cell_area $open_area]

# The target is the starting utilisation: the cells as synthesized, with scan flops, before placement adds buffers
set report [open $::env(BUILD_DIR)/reports/3_scan_area.txt]
if {![regexp {^cell_area ([0-9.]+)} [read $report] -> start_area]} {
  error "no cell area in the scan stage's report"
}
close $report
set utilisation [expr {$start_area / $open_area}]
report [expr {abs($utilisation - $target_utilisation) <= $utilisation_tolerance}] [format \
  "starting utilisation %.1f%% (%.0f um2 of cells), target %.0f%% +- %.0f points" \
  [expr {100 * $utilisation}] $start_area [expr {100 * $target_utilisation}] [expr {100 * $utilisation_tolerance}]]

# MACROS AND KEEP-OUTS
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  report $inside "$name inside the core"
  report [string match FIRM [$inst getPlacementStatus]] "$name fixed"
  set expected ""
  foreach {pattern orientation} $macro_orientations {
    if {[string match $pattern $name]} {
      set expected $orientation
      break
    }
  }
  report [expr {$expected eq [$inst getOrient]}] "$name in [$inst getOrient], expected [expr {$expected eq {} ? {no rule} : $expected}]"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  # The port buffers stand at the slices' header pins by design, in the rows of their closed group
  if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] in $closed_groups} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[overlap $cell [expr {[$m xMin] - $halo}] [expr {[$m yMin] - $halo}] [expr {[$m xMax] + $halo}] [expr {[$m yMax] + $halo}]] > 0} {
      lappend intruders [$inst getName]
    }
  }
}
report [expr {[llength $intruders] == 0}] "no cell within the $macro_halo um halo of a macro ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report [expr {$unplaced == 0}] "every instance placed ($unplaced not)"

# PIN SIDES
set die [$block getDieArea]
set wrong {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$term getBBox]
  lassign [centre $box] x y
  if {[$box xMin] <= [$die xMin]} {
    set side west
    set along [um $y]
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
    set along [um $y]
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
    set along [um $x]
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
    set along [um $x]
  } else {
    set side none
    set along 0
  }
  foreach rule $pin_sides {
    lassign $rule pattern expected low high
    if {[string match $pattern $name]} {
      break
    }
  }
  if {$side ne $expected || ($low ne "" && ($along < $low || $along > $high))} {
    lappend wrong "$name ($side at [format %.1f $along])"
  }
}
report [expr {[llength $wrong] == 0}] "pins on their sides ([llength $wrong] misplaced[expr {[llength $wrong] ? ", such as [lrange $wrong 0 3]" : ""}])"

# SCAN
report [expr {$flops == 0}] "every flop is a scan flop with its enable connected ($scan_flops scan flops, $flops others)"
report [expr {$gates >= $least_clock_gates && $free_gates == 0}] "$gates clock gates, each with its test enable connected"

# Each chain is traced from its scan input port to its scan output port
set chained 0
set lengths {}
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    # The next scan data pins and scan outputs, through the buffers and inverters that repair put on
    # the way
    set next {}
    set nets [list $net]
    while {[llength $nets]} {
      set current [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach port [$current getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          lappend next [$port getName]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
    if {[llength $next] != 1} {
      set end [expr {[llength $next] ? "fans out to [llength $next]" : "ends in nothing"}]
      break
    }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} {
      set end $next
      break
    }
    incr length
    set net [[$next findITerm Q] getNet]
  }
  lappend lengths $length
  incr chained $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend broken "chain $chain after $length flops: $end"
  }
}
report [expr {[llength $broken] == 0 && $chained == $scan_flops}] \
  "$scan_chains scan chains from scan_in to scan_out, of [join $lengths {, }] flops, $chained of $scan_flops scan flops[expr {[llength $broken] ? ": [join $broken {; }]" : ""}]"

# SPARE CELLS
# Each region holds at least 1% of its own cells as spares, every spare gate is kept and tied, and
# every register lies within spare_reach of a spare flop
set spare_flops {}
set loose {}
set spares [dict create]
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set group [$inst getGroup]
  set region [expr {$group eq "NULL" ? "" : [$group getName]}]
  set name [$inst getName]
  if {![string match spare_* $name]} {
    dict incr region_cells $region
    continue
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    continue
  }
  if {[$master getName] eq $spare_flop} {
    lappend spare_flops $inst
  } else {
    set tied 1
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && ([$pin getNet] eq "NULL" || ![string match spare_*_tielo_net [[$pin getNet] getName]])} {
        set tied 0
      }
    }
    if {!$tied || ![$inst isDoNotTouch]} {
      lappend loose $name
    }
  }
  foreach wanted $spare_regions {
    set expected [expr {[$block findGroup $wanted] eq "NULL" ? "" : $wanted}]
    if {[string match spare_${wanted}_* $name] && $region eq $expected} {
      dict incr spares $wanted
    }
  }
}
foreach wanted $spare_regions {
  set region [expr {[$block findGroup $wanted] eq "NULL" ? "" : $wanted}]
  set cells [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0}]
  set count [expr {[dict exists $spares $wanted] ? [dict get $spares $wanted] : 0}]
  set share [expr {int(ceil(0.01 * $cells))}]
  report [expr {$count >= max(1, $share)}] "$wanted holds $count spare cells, at least $share (1% of its $cells cells)"
}
report [expr {[llength $loose] == 0}] "every spare gate kept, with its inputs tied low ([llength $loose] not[expr {[llength $loose] ? ", such as [lindex $loose 0]" : ""}])"

set farthest 0
set far_name ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $name] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set least -1
  foreach spare $spare_flops {
    lassign [$spare getLocation] sx sy
    set span [distance $x $y $sx $sy]
    if {$least < 0 || $span < $least} {
      set least $span
    }
  }
  if {$least < 0 || $least > $farthest} {
    set farthest [expr {$least < 0 ? 1e12 : $least}]
    set far_name [$inst getName]
  }
}
report [expr {[llength $spare_flops] > 0 && [um $farthest] <= $spare_reach}] [format \
  "every register within %.0f um of a spare flop (farthest %.0f um, %s)" $spare_reach [um $farthest] $far_name]

# ROUTING LAYERS
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer = "([^"]+)"} $limits -> top_layer
regexp {top_supply_layer = "([^"]+)"} $limits -> top_supply_layer
set tech [$block getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
report [expr {[lindex [split $routing_layers -] end] eq $top_layer}] "signal routing up to $top_layer ($routing_layers)"

set high_pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [[$term getNet] getSigType] ni {POWER GROUND}} {
        lappend high_pins [$term getName]
      }
    }
  }
}
report [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer ([llength $high_pins] found)"

set high_supply {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend high_supply [$layer getName]
      }
    }
  }
}
report [expr {[llength $high_supply] == 0}] "no supply wire above $top_supply_layer ([lsort -unique $high_supply])"

puts "$failures failed"
exit [expr {$failures > 0}]
