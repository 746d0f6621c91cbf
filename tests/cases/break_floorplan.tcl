read_db $::env(ODB)
set block [ord::get_db_block]

# Macro turned from its orientation
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
$macro setPlacementStatus PLACED
$macro setOrient [expr {[$macro getOrient] eq "R0" ? "MX" : "R0"}]

# Cell moved into the macro's halo
set box [$macro getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] - 2000}] [$box yMin]
    break
  }
}

# Scan chain cut
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm SCD] disconnect
    break
  }
}

write_db $::env(BROKEN_ODB)
