set previous 6_cts
source flow/corners.tcl
set platform $::env(PLATFORM_DIR)
set block [ord::get_db_block]

set placed_cells [dict create]
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}

# BLOCK PIN DIODES
# A block's abstract carries no antenna areas, so the router cannot see the gates behind its inputs
# or count the gates that its outputs drive here. Each such net gets a diode beside the block's pin,
# or beside the gate for a net that the block drives. Nets straight from a port stay as they are.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "block_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    if {[$pin isInputSignal]} {
      lassign [centre [$pin getBBox]] x y
      add_diode $net $x $y
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "block pin diodes: $diodes"
if {$diodes} {
  global_connect
  join_groups $placed_cells
  detailed_placement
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
repair_design
repair_timing -setup -setup_margin $setup_margin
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
repair_routed_timing -setup_margin 0.0 -hold_margin $routed_hold_margin -extract_args "-ext_model_file $rules"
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
