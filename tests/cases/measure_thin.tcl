read_db $::env(ODB)
set block [ord::get_db_block]

# Every fourth logic cell is taken out, and nets kept from repair no longer stop it
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && [incr count] % 4 == 0} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

write_db $::env(BROKEN_ODB)
