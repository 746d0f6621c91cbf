set previous 4_pdn
source flow/load.tcl
file mkdir $build/reports

set_routing_layers -signal $routing_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
source flow/stitch.tcl

# ELECTRICAL REPAIR
# scan_en is held by case analysis in func, so its tree is only built when asked for
if {$port_buffers} {
  buffer_ports
}
estimate_parasitics -placement
repair_design -case_ports

# SETUP REPAIR
# Hold waits for the clock tree, since with ideal clocks it only sees the SRAMs' hold times. Cells
# that repair puts in closed area move far when legalised, so a second round mends their paths.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} > $build/reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.rpt

write_db $build/5_place.odb
write_def $build/5_place.def
