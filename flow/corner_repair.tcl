# CORNER PARASITICS
# Setup is repaired at the slow corner and hold at the fast one, each on its own corner's file as
# sign-off extracts it
# With coupling_factors set (late, early), each file's coupling counts that many times on each side.
proc read_corner_parasitics {prefix} {
  write_def $prefix.def
  exec env DEF=$prefix.def SPEF_PREFIX=$prefix {*}$::env(EXTRACT_RUN) flow/extract.tcl >& $prefix.log
  foreach corner {slow fast} {
    if {[info exists ::coupling_factors]} {
      lassign $::coupling_factors late early
      read_spef -corner $corner -max -coupling_reduction_factor $late ${prefix}_$corner.spef
      read_spef -corner $corner -min -coupling_reduction_factor $early ${prefix}_$corner.spef
    } else {
      read_spef -corner $corner ${prefix}_$corner.spef
    }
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

# ELECTRICAL LIMITS ON EACH CORNER'S WIRES
# The pins of standard cells over their slew or capacitance limit on the corners' extracted wires. The
# SRAMs' and the slices' pins are left out, since sign-off judges them by their own rules.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "electrical report names a pin that timing does not know: $name"
    }
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $name
    }
  }
  lsort -unique $pins
}

# The repair rounds stop once both margins are met, but a round's detailed route can still leave a
# net over its limit on the extracted wires: at the top a buffer drove 313 fF against 300 at the slow
# corner after the route stage's last round (run signoff-13-3). One round of electrical repair then
# routes only what it changed.
proc repair_electrical_on_corner_wires {stage report} {
  global build
  set pins [electrical_violators]
  if {![llength $pins]} {
    puts $report "electrical: no cell pin over its limit"
    return
  }
  puts $report "electrical: [llength $pins] cell pins over their limits: [join [lrange $pins 0 9] { }]"
  set placed_cells [cell_names]
  global_route -start_incremental
  repair_design -slew_margin $::routed_electrical_margin -cap_margin $::routed_electrical_margin
  join_groups $placed_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -output_drc $build/reports/${stage}_drc.rpt
  finish_routing
  check_routed_wires
  lassign [corner_slacks ${stage}_electrical] setup hold tns
  puts $report [format "electrical round: setup %.3f ns (TNS %.3f), hold %.3f ns, %d cells, %d cell pins over their limits" \
    $setup $tns $hold [cell_count] [llength [electrical_violators]]]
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

# Clock latency at a pin in ns, the mean of the rising clock's early and late arrival
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  expr {($early + $late) / 2}
}
