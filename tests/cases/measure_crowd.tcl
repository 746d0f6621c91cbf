read_db $::env(ODB)
set block [ord::get_db_block]

# A hard blockage across the core's lowest sixth closes a tenth of the open rows or more
set core [$block getCoreArea]
set top [expr {[$core yMin] + [$core dy] / 6}]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $top

write_db $::env(BROKEN_ODB)
