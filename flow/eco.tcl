set previous 7_route
source flow/corners.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $build/eco

# Slacks on nominal wires for both corners, then on each corner's own wires as sign-off scales them:
# setup at the slow corner with 1.12 times the capacitance, hold at the fast one with 0.88 times
proc corner_slacks {name} {
  global build
  extract_for_timing $::rules
  set nominal [worst_slack -max -scene slow]
  write_spef $build/eco/${name}_typ.spef
  foreach corner {slow fast} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $::wire_scale $corner] PF/" $build/eco/${name}_typ.spef \
      > $build/eco/${name}_$corner.spef
    read_spef -corner $corner $build/eco/${name}_$corner.spef
  }
  set slacks [list $nominal [worst_slack -max -scene slow] [worst_slack -min -scene fast] \
    [total_negative_slack -max -scene slow]]
  puts [format "%s: setup %.3f ns on nominal wires, %.3f ns on slow wires (TNS %.3f), hold %.3f ns on fast wires" \
    $name {*}[lrange $slacks 0 1] [lindex $slacks 3] [lindex $slacks 2]]
  return $slacks
}

# ROUTED DATABASE AS SIGN-OFF READS IT
lassign [corner_slacks before] nominal setup hold
set report [open $build/reports/7_eco.rpt w]
puts $report [format "before  setup %.3f ns nominal, %.3f ns slow wires; hold %.3f ns fast wires" $nominal $setup $hold]

# REPAIR
# Repair on extracted wires reads the rules' nominal capacitance at both corners, which left paths that
# meet there failing on the slow corner's wires. Here setup and hold are repaired on each corner's own
# parasitics, and only the nets that change are routed again. A round that routes its changes can move
# neighbouring wires, so rounds go on while either margin is missed and setup still gains 5 ps, up to
# eco_rounds.
set_period_price $eco_area_per_period
set round 0
while {($setup < $eco_setup_margin || $hold < $eco_hold_margin) && $round < $eco_rounds} {
  incr round
  keep_tie_nets
  set placed_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed_cells [$inst getName] 1
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  join_groups $placed_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/7_eco_drc.rpt
  finish_routing
  check_antennas -report_file $build/reports/7_eco_antenna.rpt
  check_routed_wires
  set before_round $setup
  lassign [corner_slacks round$round] nominal setup hold
  puts $report [format "round %d setup %.3f ns nominal, %.3f ns slow wires; hold %.3f ns fast wires" $round $nominal \
    $setup $hold]
  if {$setup - $before_round < 0.005 && $hold >= $eco_hold_margin} {
    break
  }
}
if {$round == 0} {
  puts $report "no repair: both margins met"
}
close $report
puts [exec cat $build/reports/7_eco.rpt]

write_db $build/7_eco.odb
