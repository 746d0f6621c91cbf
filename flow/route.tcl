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
finish_route

# REPAIR ON EXTRACTED WIRES
# Each round routes its changes again and is undone if it loses
set rules $platform/rcx_patterns.rules
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args "-ext_model_file $rules" \
  -design_args "-slew_margin $routed_electrical_margin -cap_margin $routed_electrical_margin"

# ANTENNAS AFTER REPAIR
# Repair's rounds route long nets again, and at the top they left 276 nets over the antenna rules
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  global_connect
  detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 0
}
check_antennas -report_file $build/reports/7_route_antenna.rpt

# SAME-NET CORNERS ON TOPMETAL1
# Its tracks are 2.28 um apart, less than its width and spacing of 1.64 um each, so a jog to the next
# track leaves two ends of one net 0.64 um apart corner to corner, which the router cannot clear. A
# patch as wide as both wires joins the two ends.
detailed_route -check_only -output_drc $build/reports/7_route_drc.rpt
set report [open $build/reports/7_route_drc.rpt]
set patched 0
set nets {}
foreach line [split [read $report] \n] {
  if {[regexp {srcs: (.*)} $line -> sources]} {
    set nets [regexp -all -inline {net:(\S+)} $sources]
  }
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer TopMetal1} $line -> x0 y0 x1 y1]} {
    continue
  }
  if {[llength $nets] != 2 || abs($x1 - $x0 - 0.64) > 0.01 || $y1 - $y0 > 0.5} {
    continue
  }
  set net [[ord::get_db_block] findNet [string map {\\ {}} [lindex $nets 1]]]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer TopMetal1] \
    [ord::microns_to_dbu [expr {$x0 - 1.64}]] [ord::microns_to_dbu [expr {$y0 - 1.0}]] \
    [ord::microns_to_dbu [expr {$x1 + 1.64}]] [ord::microns_to_dbu [expr {$y1 + 1.0}]] NONE
  incr patched
}
close $report
puts "TopMetal1 corner patches: $patched"
check_wiring
detailed_route -check_only -output_drc $build/reports/7_route_drc.rpt

# TIMING
extract_parasitics -for_timing -ext_model_file $rules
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
