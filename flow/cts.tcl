set previous 5_place
source flow/corners.tcl
source flow/corner_repair.tcl
source flow/geometry.tcl
set placed_cells [cell_names]

# DETACHED CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, apart from their registers, so their
# clock pins come off the net and get taps of their own on the register tree once it stands. The
# slices' clock pins stay on the net, and the builder taps each of them ahead of the top's flops by
# the insertion that the slice's timing view gives.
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
# for the SRAM taps added later. The skew bound keeps the builder from trading skew for slack.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew -apply_ndr none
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

# SRAM CLOCK TAPS
# Each detached pin gets a clock buffer of its own in the first rows past the halo, where the hold
# cells stand, so that the SRAM's own clock wire stays short. The tap is fed from the nearest tree
# net within clock_tap_reach that lands the pin in the clock_tap_window before the mean latency of the
# flops less the pin's lead, so that an SRAM is clocked early rather than late. A net keeps under the
# fanout limit of 8.
set block [ord::get_db_block]
set tree_nets {}
set drivers {}
set frontier [list clk]
while {[llength $frontier]} {
  set name [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  set net [$block findNet $name]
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

# Tap sites, and the tree nets within reach of each with their nearest pin
set reach [ord::microns_to_dbu $clock_tap_reach]
set taps {}
foreach entry $detached {
  lassign $entry pin old_net lead
  set macro_box [[$pin getInst] getBBox]
  lassign [centre [$pin getBBox]] x y
  if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
    set y [expr {[$macro_box yMin] - [ord::microns_to_dbu 15.0]}]
  } else {
    set y [expr {[$macro_box yMax] + [ord::microns_to_dbu 13.78]}]
  }
  set reached {}
  dict for {name loads} $tree_nets {
    if {![dict exists $drivers $name]} {
      continue
    }
    set nearest {}
    foreach term [[$block findNet $name] getITerms] {
      lassign [centre [$term getBBox]] px py
      set span [distance $x $y $px $py]
      if {![llength $nearest] || $span < [lindex $nearest 0]} {
        set nearest [list $span "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      }
    }
    if {[lindex $nearest 0] <= $reach} {
      dict set reached $name $nearest
    }
  }
  if {![dict size $reached]} {
    $pin connect [$block findNet $old_net]
    puts "no tree net within reach of [[$pin getInst] getName], left on $old_net"
    continue
  }
  lappend taps [list $pin [expr {$flop_mean - $lead}] $x $y $reached]
}

# Each tap goes first on the nearest net, which gives its own delay
set placed {}
foreach tap $taps {
  lassign $tap pin target x y reached
  set feed {}
  dict for {name nearest} $reached {
    if {[dict get $tree_nets $name] < 8 && ($feed eq "" || [lindex $nearest 0] < [lindex [dict get $reached $feed] 0])} {
      set feed $name
    }
  }
  $pin connect [$block findNet $feed]
  dict incr tree_nets $feed
  set sta_pin [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
  set cell [$block findInst [get_full_name [insert_buffer -buffer_cell $clock_tap_cell -load_pins $sta_pin \
    -buffer_name clock_tap -net_name clock_tap -location [list [um $x] [um $y]]]]]
  foreach term [$cell getITerms] {
    if {[$term isInputSignal]} {
      set tap_input $term
    }
  }
  lappend placed [list $sta_pin $target $reached $cell $tap_input $feed]
}

# Each tap then tries the nets that an estimate puts near its target, nearest first, and keeps the
# first that lands its pin in the window, or else the one that came closest. The estimate alone left
# a pin 0.09 ns late, since the wire along a loaded tree net is slower than the figure below.
estimate_parasitics -placement
set arrivals {}
set report [open $build/reports/6_cts_clock_taps.rpt w]
foreach tap $placed {
  lassign $tap sta_pin target reached cell tap_input feed
  set tap_delay [expr {[clock_latency $sta_pin slow] - \
    [clock_latency [get_pins "[$cell getName]/[[$tap_input getMTerm] getName]"] slow]}]
  set near {}
  set far {}
  dict for {name nearest} $reached {
    lassign $nearest span pin_name
    if {$name ne $feed && [dict get $tree_nets $name] >= 8} {
      continue
    }
    if {![dict exists $arrivals $pin_name]} {
      dict set arrivals $pin_name [clock_latency [get_pins $pin_name] slow]
    }
    if {[dict get $arrivals $pin_name] eq ""} {
      continue
    }
    # The wire from that pin is reckoned at 0.2 ps a micron, a rough figure for the clock layers
    set estimate [expr {[dict get $arrivals $pin_name] + 0.0002 * [um $span] + $tap_delay}]
    if {abs($estimate - $target + $clock_tap_window / 2) <= $clock_tap_window} {
      lappend near [list $span $name]
    }
    lappend far [list [expr {abs($estimate - $target)}] $name $span]
  }
  if {[llength $near]} {
    set trials [lsort -real -index 0 $near]
  } else {
    set trials [lmap item [lsort -real -index 0 $far] { list [lindex $item 2] [lindex $item 1] }]
  }

  set best {}
  foreach trial [lrange $trials 0 [expr {$clock_tap_trials - 1}]] {
    lassign $trial span name
    if {$name ne $feed} {
      $tap_input disconnect
      $tap_input connect [$block findNet $name]
      dict incr tree_nets $feed -1
      dict incr tree_nets $name
      set feed $name
      estimate_parasitics -placement
    }
    set arrival [clock_latency $sta_pin slow]
    set landed [expr {$arrival <= $target && $arrival >= $target - $clock_tap_window}]
    if {$landed || ![llength $best] || abs($arrival - $target) < [lindex $best 2]} {
      set best [list $name $span [expr {abs($arrival - $target)}] $landed]
    }
    if {$landed} {
      break
    }
  }
  lassign $best name span miss landed
  if {$name ne $feed} {
    $tap_input disconnect
    $tap_input connect [$block findNet $name]
    dict incr tree_nets $feed -1
    dict incr tree_nets $name
    estimate_parasitics -placement
  }

  # A tap that still lands late takes the next stronger buffer of the tree's list, about 25 ps faster
  if {[clock_latency $sta_pin slow] > $target} {
    replace_cell [get_cells [$cell getName]] [lindex $clock_buffers [expr {[lsearch $clock_buffers $clock_tap_cell] + 1}]]
    estimate_parasitics -placement
  }

  # The tap's own net is a clock net, and repair leaves the tap alone
  set tap_net [[$cell findITerm X] getNet]
  $tap_net setSigType CLOCK
  set_dont_touch [get_cells [$cell getName]]
  set driver [dict get $drivers $name]
  set arrival [clock_latency $sta_pin slow]
  set tap_delay [expr {$arrival - [clock_latency [get_pins "[$cell getName]/[[$tap_input getMTerm] getName]"] slow]}]
  set line [format "%-20s %-14s %-13s on %-22s driver %.3f ns, %3.0f um, tap %.3f ns, pin %.3f ns, target %.3f ns%s" \
    [get_full_name [get_cells -of_objects $sta_pin]] [$cell getName] [[$cell getMaster] getName] $name \
    [clock_latency [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow] [um $span] \
    $tap_delay $arrival $target [expr {$arrival <= $target ? "" : ", late"}]]
  puts $report $line
  puts $line
}
close $report

# CLOCK ROUTING RULE
# Every clock net that feeds a tree buffer, a tap or a clock gate is routed at twice the layer's spacing,
# against its neighbours' coupling. The nets at register, macro and block clock pins keep the default
# rule, which leaves the leaves' tracks to the logic.
set clock_rule_name clock_double_space
set clock_inner_masters {^sg13g2_(buf|inv|slgcp)_}
create_ndr -name $clock_rule_name -spacing *2 -width *1
set clock_rule [$block findNonDefaultRule $clock_rule_name]
set ruled 0
set leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set inner 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [regexp $clock_inner_masters [[[$term getInst] getMaster] getName]]} {
      set inner 1
      break
    }
  }
  if {$inner} {
    $net setNonDefaultRule $clock_rule
    incr ruled
  } else {
    incr leaves
  }
}
puts "clock nets on $clock_rule_name: $ruled, leaf nets on the default rule: $leaves"

# CONSTRAINTS AFTER THE TREE
# The SDC is read again, so that the port delays count from the mean clock arrival at the flops
read_sdc $::env(SDC)
if {[info exists slice_input_budgets]} {
  source flow/slice_budgets.tcl
}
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
# closed area move far when legalised, so a second round mends their paths. Where the level asks for
# it, only the ends that miss hold are mended here: at the top the margin padded 806 ends, scan data
# pins nearly all, that met hold by 0.022 ns or more, with 681 buffers (run top-hold-2), and the route
# stage keeps its own margin on each corner's extracted wires.
proc tree_hold_repair {} {
  if {[info exists ::tree_hold_missed_only] && $::tree_hold_missed_only} {
    repair_missed_hold
  } else {
    repair_timing -hold -hold_margin $::hold_margin
  }
}
repair_timing -setup -setup_margin $setup_margin
tree_hold_repair
join_groups $placed_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
tree_hold_repair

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
