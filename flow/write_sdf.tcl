set_thread_count $::env(THREADS)

# LIBRARIES AND LAYOUT
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT)

# CONSTRAINTS AND PARASITICS
# The level's SDC gives the ports their drivers and loads. Its mode constants are taken off again,
# because the simulation needs the delays of every arc, the scan paths included.
read_sdc $::env(SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source flow/check_annotation.tcl

# SDF
# The clock is propagated, so that the flops' delays and checks take the tree's own slews. The flops'
# clear arcs are left out of timing by default, but the credit register's clear acts in
# simulation
set sta_preset_clear_arcs_enabled 1
write_sdf -divider . -digits 4 -no_timestamp $::env(SDF)

# MEAN CLOCK ARRIVAL
# At the registers' clock pins, without derates and with the tree's own delays, as the SDF has them.
# A simulation that drives the level's inputs from an ideal clock launches them this late.
unset_timing_derate
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  error "no register clock pins"
}
set file [open $::env(LATENCY) w]
puts $file [format "%.4f" [expr {$total / $count}]]
close $file
puts "mean clock arrival [format %.4f [expr {$total / $count}]] ns at $count register clock pins"
