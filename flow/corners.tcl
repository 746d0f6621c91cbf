# LIBRARIES AND DESIGN
# Hold is repaired and judged at the fast corner too, so both corners are loaded. No clock here is
# generated, so their latencies cannot mix.
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.tcl
source flow/groups.tcl
set_thread_count $::env(THREADS)

define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $build/$previous.odb

# Port budgets follow the tree once it stands
if {$previous ne "5_place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists slice_input_budgets]} {
  source flow/slice_budgets.tcl
}
if {$previous ne "5_place"} {
  set_propagated_clock [all_clocks]
}
source flow/rc.tcl
source tools/pnr_steps.tcl
set_corner_rc [list slow [dict get $wire_scale slow] fast [dict get $wire_scale fast]]
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $routing_layers
if {[info exists clock_routing_layers]} {
  set_routing_layers -clock $clock_routing_layers
}
file mkdir $build/reports
