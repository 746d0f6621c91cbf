set previous 5_place
source flow/corners.tcl
source flow/corner_repair.tcl
source flow/geometry.tcl
set placed_cells [cell_names]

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

# DETACHED CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, apart from their registers, so their
# clock pins come off the net and are hung on the register tree once it stands. The slices' clock
# pins stay on the net, and the builder taps each of them ahead of the top's flops by the insertion
# that the slice's timing view gives.
set detached {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach {pattern pin_name lead} $detached_clock_pins {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set pin [$inst findITerm $pin_name]
      lappend detached [list $pin [[$pin getNet] getName] $lead]
      $pin disconnect
    }
  }
}
puts "clock pins detached: [llength $detached]"

# FENCES LIFTED FOR THE TREE
# The tree builder puts its buffers where no fence bars them, which left the leaves of the way
# channels in the band, a millimetre from their flops. The fenced regions are lifted while the tree is
# built and then put back, and each clock buffer joins the region that it stands in.
set fences {}
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  set boxes [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
  lappend fences [list [$group getName] [$region getName] [$region getRegionType] $boxes \
    [lmap inst [$group getInsts] { $inst getName }]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# CLOCK TREE
# Leaves take at most clock_cluster_size sinks, under Liberty's fanout limit of 8, which leaves room
# for the pins hung on later. The skew bound keeps the builder from trading skew for slack.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
report_cts -out_file $build/reports/6_cts_tree.rpt

set block [ord::get_db_block]
foreach fence $fences {
  lassign $fence group_name region_name type boxes members
  set region [odb::dbRegion_create $block $region_name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $group_name]
  foreach name $members {
    $group addInst [$block findInst $name]
  }
}
join_groups $placed_cells

# Port budgets follow the tree from here on
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HUNG CLOCK PINS
# Each detached pin goes on the tree net whose driver, within clock_hang_reach, arrives closest to
# the mean latency of the flops less the pin's lead, so that an SRAM is clocked early rather than
# late. A net keeps under the fanout limit of 8.
set tree_nets {}
set drivers {}
set frontier [list clk]
while {[llength $frontier]} {
  set name [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set net [[ord::get_db_block] findNet $name]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set drivers $name $term
      continue
    }
    incr loads
    set master [[[$term getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [[$out getNet] getName]
        }
      }
    }
  }
  dict set tree_nets $name $loads
}
set flop_mean [mean_clock_arrival clk slow]
puts [format "tree nets %d, mean flop latency %.3f ns" [dict size $tree_nets] $flop_mean]

set reach [ord::microns_to_dbu $clock_hang_reach]
foreach entry $detached {
  lassign $entry pin old_net lead
  lassign [centre [$pin getBBox]] x y
  set target [expr {$flop_mean - $lead}]
  set best {}
  dict for {name loads} $tree_nets {
    if {$loads >= 8 || ![dict exists $drivers $name]} {
      continue
    }
    set driver [dict get $drivers $name]
    lassign [centre [[$driver getInst] getBBox]] dx dy
    set span [distance $x $y $dx $dy]
    if {$span > $reach} {
      continue
    }
    set latency [clock_latency [get_pins -of_objects [get_nets $name] -filter "direction == output"] slow]
    if {$latency eq ""} {
      continue
    }
    # The wire to the driver is reckoned at 0.2 ps a micron, a rough figure for the clock layers
    set miss [expr {abs($latency + 0.0002 * [um $span] - $target)}]
    if {![llength $best] || $miss < [lindex $best 0]} {
      set best [list $miss $name $latency $span]
    }
  }
  if {![llength $best]} {
    $pin connect [[ord::get_db_block] findNet $old_net]
    puts "no tree net within reach of [[$pin getInst] getName], left on $old_net"
    continue
  }
  lassign $best miss name latency span
  $pin connect [[ord::get_db_block] findNet $name]
  dict incr tree_nets $name
  puts [format "%s/%s on %s: driver at %.3f ns, target %.3f ns, %.0f um away" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] $name $latency $target [um $span]]
}

# CONSTRAINTS AFTER THE TREE
# The SDC is read again, so that the port delays count from the mean clock arrival at the flops
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# HOLD AT THE MACRO PINS
# The SRAMs' inputs have a hold time of 0.40 ns at the fast corner. Left to repair, the delay cells
# stood beside the drivers in the band, one net for each way, and each crossed the macro rows on its
# own, which left the top's global route with 4,111 tracks of overflow (run top-route-4). Each such
# pin gets one delay cell under it instead, in the first row past the halo, which is kept. The cell is
# the smallest of macro_hold_cells that meets the hold margin at the fast corner. A pin with less
# setup slack than macro_hold_setup_room at the slow corner gets none, and is left to hold repair,
# which pads its short paths only. A 0.67 ns cell on the bucket SRAM's address sat on the worst setup
# path of run top-signoff-3.
set report [open $build/reports/6_cts_macro_hold.rpt w]
set macro_hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL" || [[$pin getMTerm] getName] eq "A_CLK"} {
      continue
    }
    set name "[$inst getName]/[[$pin getMTerm] getName]"
    set sta_pin [get_pins $name]
    set hold [get_property $sta_pin slack_min]
    if {$hold >= $hold_margin} {
      continue
    }
    set setup [get_property $sta_pin slack_max]
    if {$setup < $macro_hold_setup_room} {
      puts $report [format "%-44s hold %7.3f setup %7.3f  left to hold repair" $name $hold $setup]
      continue
    }
    lassign [centre [$pin getBBox]] x y
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
      set y [expr {[$macro_box yMin] - [ord::microns_to_dbu 15.0]}]
    } else {
      set y [expr {[$macro_box yMax] + [ord::microns_to_dbu 13.78]}]
    }
    set cell [insert_buffer -buffer_cell [lindex $macro_hold_cells 0] -load_pins $sta_pin -buffer_name macro_hold \
      -net_name macro_hold -location [list [um $x] [um $y]]]
    foreach master [lrange $macro_hold_cells 1 end] {
      if {[get_property $sta_pin slack_min] >= $hold_margin} {
        break
      }
      replace_cell $cell $master
    }
    puts $report [format "%-44s hold %7.3f setup %7.3f  %s: hold %7.3f setup %7.3f" $name $hold $setup \
      [get_property [get_lib_cells -of_objects $cell] name] [get_property $sta_pin slack_min] [get_property $sta_pin slack_max]]
    incr macro_hold_count
  }
}
close $report
puts "delay cells at macro pins: $macro_hold_count"

# Setup repair would take them out again as buffers that only cost time
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match macro_hold* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
join_groups $placed_cells
detailed_placement
estimate_parasitics -placement
report_worst_slack -min

# TIMING REPAIR
# The hold margin covers the SRAMs' data inputs, whose hold times are long. Cells that repair puts in
# closed area move far when legalised, so a second round mends their paths.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_groups $placed_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers on long wires to the SRAMs' data inputs broke their slew limit of 0.6 ns
repair_design
join_groups $placed_cells

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# TIMING
report_corner_timing 6_cts {slow hold fast hold_fast}

# CLOCK INSERTION AND SKEW
# Latency is the mean of early and late arrival. For the flat figure a block's clock pin also counts
# the block's own insertion at that corner.
set report [open $build/reports/6_cts_clock.rpt w]
foreach corner {slow fast} {
  set groups [dict create flops {} macros {}]
  foreach pin [all_registers -clock_pins] {
    set latency [clock_latency $pin $corner]
    if {$latency eq ""} {
      continue
    }
    set master [[[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getName]
    if {[dict exists $block_insertion $master]} {
      set latency [expr {$latency + [dict get $block_insertion $master $corner]}]
    }
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      dict lappend groups macros [list [get_full_name $pin] $latency]
    } else {
      dict lappend groups flops [list [get_full_name $pin] $latency]
    }
  }
  foreach group {flops macros} {
    set pins [lsort -real -index 1 [dict get $groups $group]]
    set times [lmap item $pins { lindex $item 1 }]
    puts $report [format "%-5s %-7s count %6d  insertion min %.3f mean %.3f max %.3f ns  skew %.3f ns" $corner $group \
      [llength $pins] [lindex $times 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    if {$group eq "macros"} {
      foreach item $pins {
        puts $report [format "      %-40s %.3f ns" {*}$item]
      }
    }
  }
  set all [lsort -real [lmap item [concat {*}[dict values $groups]] { lindex $item 1 }]]
  puts $report [format "%-5s all     insertion max %.3f ns  skew %.3f ns" $corner [lindex $all end] \
    [expr {[lindex $all end] - [lindex $all 0]}]]
}
close $report
puts [exec cat $build/reports/6_cts_clock.rpt]
report_clock_skew -corner slow
report_clock_latency -corner slow -include_internal_latency

write_db $build/6_cts.odb
write_def $build/6_cts.def
