read_db $::env(ODB)
set block [ord::get_db_block]

# Every supply shape over one SRAM goes, so that its supply pins hang free
foreach inst [$block getInsts] {
  if {[string match RM_* [[$inst getMaster] getName]]} {
    set sram [$inst getBBox]
    break
  }
}

set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] > [$sram xMin] && [$box xMin] < [$sram xMax] && [$box yMax] > [$sram yMin] && [$box yMin] < [$sram yMax]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "removed $removed supply shapes over [$inst getName]"
source flow/check_grid.tcl
