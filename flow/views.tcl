set previous 8_final
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# VIEWS
# The clock is propagated, so each arc from the clock pin carries the level's own tree
set corner $::env(CORNER)
read_spef $::env(SPEF)
write_timing_model -library_name ${level}_$corner -cell_name $level $build/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
