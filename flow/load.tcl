# SETTINGS
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/$level.tcl
set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if {[info exists previous]} {
  read_db $build/$previous.odb
} else {
  source flow/read_lefs.tcl
  read_verilog $build/1_synth.v
  link_design $level
}

# CONSTRAINTS AND PARASITICS
read_sdc $::env(SDC)
if {[info exists slice_input_budgets]} {
  source flow/slice_budgets.tcl
}
source flow/rc.tcl
source tools/pnr_steps.tcl
if {[info exists noise_repair] && !$noise_repair} {
  disable_noise_repair
}
set_corner_rc [list {} [dict get $wire_scale slow]]
set_dont_use $::env(DONT_USE)
