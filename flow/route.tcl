set previous 6_cts
source flow/corners.tcl
source flow/corner_repair.tcl
source flow/geometry.tcl
source flow/spare_pins.tcl
set placed_cells [cell_names]

# RULE ON THE STATIC TREES
# Reset, scan enable and test mode are constant in func, where a glitch on them changes state. At the
# top their nets carried 36%, 41% and 53% of their capacitance as coupling, against 0.3% for the clock
# nets above the leaves on their rule (run static-rule-1). Every net of these trees that feeds a buffer,
# an inverter or the reset bypass of the tree, or a hardened block's pin, is routed at twice the
# layers' spacing, as the clock's are; the nets at the flops' pins keep the default rule.
if {[info exists static_rule_name]} {
  set block [ord::get_db_block]
  set starts {}
  foreach port $static_rule_ports {
    lappend starts [[$block findBTerm $port] getNet]
  }
  foreach inst [$block getInsts] {
    if {[regexp $static_rule_drivers [$inst getName]]} {
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend starts [$term getNet]
        }
      }
    }
  }
  create_ndr -name $static_rule_name -spacing *2 -width *1
  set static_rule [$block findNonDefaultRule $static_rule_name]
  set seen [dict create]
  set ruled 0
  while {[llength $starts]} {
    set net [lindex $starts end]
    set starts [lrange $starts 0 end-1]
    if {[dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen [$net getName] 1
    set inner 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[[$term getInst] getMaster] getName]
      if {[regexp $static_rule_blocks $master]} {
        set inner 1
      }
      if {![regexp $static_rule_masters $master]} {
        continue
      }
      set inner 1
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend starts [$out getNet]
        }
      }
    }
    if {$inner && [$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $static_rule
      incr ruled
    }
  }
  puts "static tree nets: [dict size $seen], on $static_rule_name: $ruled"
}

# GLOBAL ROUTE
keep_spare_outputs_free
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
# nominal extraction. Where the level asks for it, hold is only mended here where it misses, and its
# margin is kept on each corner's extracted wires below. At the top, the tree stage's margin of
# 0.1 ns padded ends that met hold by 0.04 ns with 571 buffers (run top-buffers-2), and 0.05 ns or
# none still added 227 and 197 where every end met hold by 0.053 ns (runs top-buffers-3 and -4).
repair_design -slew_margin $routed_electrical_margin -cap_margin $routed_electrical_margin
repair_timing -setup -setup_margin $routed_setup_margin
if {[info exists routed_hold_missed_only] && $routed_hold_missed_only} {
  repair_missed_hold
} else {
  repair_timing -hold -hold_margin $hold_margin
}

# DIODES AT THE BLOCKS' INPUTS
# A hardened block's abstract counts its input pins as gates that the level's own repair does not
# see, so a long wire into one can break the antenna rule at sign-off (u_slice1/test_mode, ratio 683,
# once the top's noise repair was off). Each input pin of the blocks that block_diode_masters names,
# but those on block_diode_skip_side, gets a diode beside it.
if {[info exists block_diode_masters]} {
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set diodes 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $block_diode_masters [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {![$pin isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [centre [$pin getBBox]] x y
      set west [expr {$x - [$box xMin] < [$box xMax] - $x}]
      if {$west == ($block_diode_skip_side eq "west")} {
        continue
      }
      set offset [ord::microns_to_dbu $block_diode_offset]
      set diode [odb::dbInst_create [ord::get_db_block] $diode_master block_diode_$diodes]
      $diode setLocation [expr {$west ? [$box xMin] - $offset : [$box xMax] + $offset}] [expr {int($y)}]
      $diode setPlacementStatus PLACED
      # A kept net takes the diode too
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$diode findITerm A] connect $net
      $net setDoNotTouch $kept
      incr diodes
    }
  }
  global_connect
  puts "diodes at block inputs: $diodes"
}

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
# The detailed routes leave the global route's antenna repair behind once the spares' outputs are
# kept free: 20 nets in the slice and 241 at the top broke the rule after the first detailed route,
# and one round of repair on the detailed wires with a second detailed route took both to 0 (run
# spare-access-1). Up to three rounds, each only while violations remain.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  check_placement
  detailed_route -output_drc $build/reports/7_route_drc.rpt -verbose 1
  finish_routing
}

# REPAIR ON EXTRACTED WIRES
# At the top tie nets are kept, since repair split the ties of two SRAM test pins and legalised the
# new ones in the band, 1,070 um from their pins, where their slew broke the pins' limit (run
# top-route-6).
set_period_price $eco_area_per_period
set report [open $build/reports/7_route_repair.rpt w]
repair_on_corner_wires 7_route $eco_setup_margin $routed_hold_margin $eco_rounds $report
close $report
puts [exec cat $build/reports/7_route_repair.rpt]

# ANTENNAS
# A further round of antenna repair and detailed routing after repair on extracted wires took the
# top's route from 204 to 377 and then 458 violations (run top-route-5), so the nets that it leaves
# are reported and not routed again.
check_antennas -report_file $build/reports/7_route_antenna.rpt

check_routed_wires
detailed_route -check_only -output_drc $build/reports/7_route_drc.rpt

# TIMING
corner_slacks 7_route
report_corner_timing 7_route {fast hold}

write_db $build/7_route.odb
