# SETTINGS FROM THE MAKEFILE
set top $::env(TOP)
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}

# Scan flops stay out of synthesis, so that every flop can be swapped for its scan twin after the floorplan
set_dont_use [concat $::env(DONT_USE) sg13g2_sdf*]

# REGISTERS
# Every register of the text keeps its flop, with its own polarity, so the netlist pairs with the RTL by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
foreach module $::env(BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -effort medium

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_design_area > $out/synth_area.txt
report_estimate > $out/synth_estimate.txt
write_netlist $out/1_synth.v
