set previous 5_place
source flow/load.tcl

# VIEWS
set corner $::env(CORNER)
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
