# A placed database without the spare cells of one region, which the floorplan check must find
source flow/$::env(LEVEL).tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set region [lindex $spare_regions 0]

set removed 0
foreach inst [$block getInsts] {
  if {[string match spare_${region}_* [$inst getName]]} {
    $inst setDoNotTouch 0
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL"} {
        [$pin getNet] setDoNotTouch 0
      }
      $pin disconnect
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "removed $removed spare cells of $region"
write_db $::env(BROKEN_ODB)
