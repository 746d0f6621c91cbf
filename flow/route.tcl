set previous 6_cts
source flow/corners.tcl
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]

set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/7_route.guide -congestion_report_file $build/reports/7_route_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# The margins stand for sign-off's slow corner, which reads 12% more wire capacitance than the flow's
# nominal extraction
repair_design -slew_margin $routed_electrical_margin -cap_margin $routed_electrical_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
join_groups $placed_cells
detailed_placement
check_placement
global_route -guide_file $build/7_route.guide -congestion_report_file $build/reports/7_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1
finish_routing

# REPAIR ON EXTRACTED WIRES
# At the top tie nets are kept, since repair split the ties of two SRAM test pins and legalised the
# new ones in the band, 1,070 um from their pins, where their slew broke the pins' limit.
source flow/corner_repair.tcl
set_period_price $eco_area_per_period
set report [open $build/reports/7_route_repair.rpt w]
repair_on_corner_wires 7_route $eco_setup_margin $routed_hold_margin $eco_rounds $report
close $report
puts [exec cat $build/reports/7_route_repair.rpt]

# ANTENNAS
# A further round of antenna repair and detailed routing after repair on extracted wires left 377 to
# 458 violations at the top, so the nets that it leaves are reported and not routed again.
check_antennas -report_file $build/reports/7_route_antenna.rpt

check_routed_wires
detailed_route -check_only -output_drc $build/reports/7_route_drc.rpt

# TIMING
corner_slacks 7_route
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout cap slew} > $build/reports/7_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  > $build/reports/7_route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_route_electrical.rpt

write_db $build/7_route.odb
