# Names of the cells that stand now, which join_groups passes over
proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Cells that placement and repair add have no group, so one that stands in or beside a fenced region,
# such as a buffer in a way channel or a tie cell at a macro pin, would be legalised outside it, in
# the nearest open row, which for a way channel is the band. Each new cell joins the group of the
# nearest region within group_reach, unless that region's group is listed in closed_groups.
proc join_groups {known} {
  set regions [[ord::get_db_block] getRegions]
  if {![llength $regions]} {
    return
  }
  set reach [ord::microns_to_dbu $::group_reach]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $known [$inst getName]] || [$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    # Repair splits tie cells where the first one stood, so each goes to its pin first
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] == 2} {
          foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal]} {
              $inst setLocation [[$load getBBox] xMin] [[$load getBBox] yMin]
            }
          }
        }
      }
    }
    lassign [$inst getLocation] x y
    set nearest NULL
    set least $reach
    foreach region $regions {
      if {[[lindex [$region getGroups] 0] getName] in $::closed_groups} {
        continue
      }
      foreach box [$region getBoundaries] {
        set distance [expr {max([$box xMin] - $x, 0, $x - [$box xMax]) + max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$distance <= $least} {
          set nearest $region
          set least $distance
        }
      }
    }
    if {$nearest ne "NULL"} {
      [lindex [$nearest getGroups] 0] addInst $inst
      continue
    }

    # Farther out, a cell joins the one group of all the cells that it is wired to, macros aside, if
    # none of them stands outside a group. Left out, a hold buffer for an SRAM pin was legalised in the
    # band, 960 um from the pin that it drives (commit 52c5a13).
    set found NULL
    set shared 1
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} {
          continue
        }
        set group [$cell getGroup]
        if {$group eq "NULL" || ($found ne "NULL" && $group ne $found)} {
          set shared 0
          break
        }
        set found $group
      }
      if {!$shared} {
        break
      }
    }
    if {$shared && $found ne "NULL"} {
      $found addInst $inst
    }
  }
}
