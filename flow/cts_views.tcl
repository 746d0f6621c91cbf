set previous 6_cts
set ::clock_tree_built 1
source flow/load.tcl
set_propagated_clock [all_clocks]

# VIEWS
# The clock is propagated, so each arc from the clock pin carries the slice's own tree
set corner $::env(CORNER)
estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $build/cts_views/${level}_$corner.lib
