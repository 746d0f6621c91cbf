read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Slice 1 moves 5 um south, which widens its channel to slice 0 by as much
set slice [$block findInst u_slice1]
$slice setPlacementStatus PLACED
lassign [$slice getLocation] x y
$slice setLocation $x [expr {$y - 5 * $dbu}]

# One logic cell moves into the channel between slices 2 and 3
set below [[$block findInst u_slice3] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$below xMin] + 100 * $dbu}] [expr {[$below yMax] + 10 * $dbu}]
    puts "moved [$inst getName] into the channel"
    break
  }
}

write_db $::env(BROKEN_ODB)
