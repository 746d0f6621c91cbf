# A placed database with three faults that the floorplan check must find: a macro turned from its
# orientation, a cell moved into a macro's halo, and a scan chain cut.
read_db $::env(ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient [expr {[$macro getOrient] eq "R0" ? "MX" : "R0"}]

set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - 2000}] [$box yMin]
    break
  }
}

foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

write_db $::env(BROKEN_ODB)
