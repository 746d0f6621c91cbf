# CORNER PARASITICS
# Setup is repaired at the slow corner and hold at the fast one, each on its own corner's file as
# sign-off extracts it
proc read_corner_parasitics {prefix} {
  write_def $prefix.def
  exec env DEF=$prefix.def SPEF_PREFIX=$prefix {*}$::env(EXTRACT_RUN) flow/extract.tcl >& $prefix.log
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc corner_slacks {name} {
  file mkdir $::build/spef
  read_corner_parasitics $::build/spef/$name
  list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [total_negative_slack -max -scene slow]
}

proc cell_count {} {
  llength [[ord::get_db_block] getInsts]
}

# REPAIR ON EACH CORNER'S WIRES
# Rounds go on while either margin is missed and setup still gains 5 ps. Only the nets that change
# are routed again, and a round can move neighbouring wires, so each one is judged on a new extraction.
# Where keep_tie_nets is set, the tie cells' nets stay as they are.
proc repair_on_corner_wires {stage setup_margin hold_margin rounds report} {
  global build
  lassign [corner_slacks ${stage}_0] setup hold tns
  set cells [cell_count]
  puts $report [format "%-8s setup %.3f ns (TNS %.3f), hold %.3f ns, %d cells" before $setup $tns $hold $cells]
  set round 0
  while {($setup < $setup_margin || $hold < $hold_margin) && $round < $rounds} {
    incr round
    if {$::keep_tie_nets} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              set_dont_touch [get_nets [[$pin getNet] getName]]
            }
          }
        }
      }
    }
    set placed_cells [cell_names]
    global_route -start_incremental
    repair_design -slew_margin $::routed_electrical_margin -cap_margin $::routed_electrical_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    join_groups $placed_cells
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/${stage}_drc.rpt
    finish_routing
    check_routed_wires
    set before $setup
    lassign [corner_slacks ${stage}_$round] setup hold tns
    puts $report [format "round %d  setup %.3f ns (TNS %.3f), hold %.3f ns, %d cells (%+d)" $round $setup $tns $hold \
      [cell_count] [expr {[cell_count] - $cells}]]
    set cells [cell_count]
    if {$setup - $before < 0.005 && $hold >= $hold_margin} {
      break
    }
  }
  if {$round == 0} {
    puts $report "no repair: both margins met"
  }
}

# TIMING REPORTS
# Setup at the slow corner, and hold at each scene of holds, given as pairs of scene and file suffix
proc report_corner_timing {stage holds} {
  global build
  report_design_area
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} > $build/reports/${stage}_setup.rpt
  foreach {scene suffix} $holds {
    report_checks -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
      > $build/reports/${stage}_$suffix.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.rpt
}
