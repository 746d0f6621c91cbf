set_thread_count $::env(THREADS)

# LAYOUT
source flow/read_lefs.tcl
read_def $::env(DEF)

# PICTURE
# Without a display nothing can be highlighted, so this session drops every wire and every standard
# cell but the spares, and draws the macros and the spare groups
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
