set previous 7_route
source flow/corners.tcl
source flow/corner_repair.tcl

# REPAIR
# The route stage already repairs on each corner's wires, so this stage takes only what remains
set_period_price $eco_area_per_period
set report [open $build/reports/7_eco.rpt w]
repair_on_corner_wires 7_eco $eco_setup_margin $eco_hold_margin $eco_rounds $report
repair_electrical_on_corner_wires 7_eco $report
close $report
puts [exec cat $build/reports/7_eco.rpt]

write_db $build/7_eco.odb
