set previous 4_pdn
source flow/load.tcl
file mkdir $build/reports

source flow/groups.tcl

# Gives the loads of a net in each fenced group their own buffer in that group's region, so that a
# net to every flop crosses into the region once instead of once for each branch of its tree. Repair
# would remove these buffers, so they are kept as they are.
proc feed_each_group {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  set master [[ord::get_db] findMaster $::group_feed_buffer]
  foreach group [$block getGroups] {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getInst] getGroup] eq $group} {
        lappend loads $load
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    set feed [odb::dbNet_create $block "[$group getName]_[string map {. _} $name]"]
    set buffer [odb::dbInst_create $block $master "[$group getName]_[string map {. _} $name]_feed"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $feed
    foreach load $loads {
      $load disconnect
      $load connect $feed
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $group addInst $buffer
    set_dont_touch [get_cells [$buffer getName]]
  }
}

# Nets of the reset from its root through the scan bypass mux and any buffers and inverters
proc reset_tree {root} {
  set found {}
  set frontier {}
  if {$root ne ""} {
    set frontier [get_nets $root]
  }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend found [get_full_name $net]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {[regexp {sg13g2_(buf|inv)_} $master] || ([llength $found] == 1 && [regexp {sg13g2_mux2_} $master])} {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend frontier [get_nets -of_objects $out]
        }
      }
    }
  }
  return $found
}

set_routing_layers -signal $routing_layers

# GROUP FEEDS
# The scan enable and the reset, from the scan bypass mux on, reach every flop. Placement and repair
# would otherwise buffer them in clusters across the fences, and legalise the fenced regions' leaves
# in the band.
if {[llength [[ord::get_db_block] getGroups]]} {
  foreach name [list scan_en {*}[lrange [reset_tree $reset_root] 1 end]] {
    feed_each_group $name
  }
}

# REGISTERS AT PORTS
# The reset synchroniser and the header credit registers stand in the open row nearest their port and
# stay there, in the fenced region that holds that row if there is one. Left to global placement the
# synchroniser sat 1.1 mm inside, and the port's slew repair became a chain of 40 buffers that missed
# the bound on the reset's arrival by 3.7 ns once the tree was built. The credit registers went to the
# spine, 1.4 mm from the slices' credit pins and the credit ports on the west edge.
proc inside {box x y} {
  expr {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]}
}

proc place_at_port {port patterns} {
  set block [ord::get_db_block]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cells {}
  set width 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        incr width [[$inst getMaster] getWidth]
      }
    }
  }

  # Rows wide enough, by distance from the port, each tried at the port's x
  set closed {}
  foreach name $::closed_groups {
    lappend closed {*}[[[$block findGroup $name] getRegion] getBoundaries]
  }
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - $width)}]
    set y [$box yMin]
    foreach closed_box $closed {
      if {[inside $closed_box $x $y]} {
        set x [$closed_box xMax]
      }
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site - 1) / $site) * $site}]
    if {$x + $width > [$box xMax]} {
      continue
    }
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x $y [$row getOrient]]
  }
  set chosen {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y orient
    set blocked 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {![$blockage isSoft] && ([inside $box $x $y] || [inside $box [expr {$x + $width - 1}] $y])} {
        set blocked 1
      }
    }
    foreach box $closed {
      if {[inside $box $x $y] || [inside $box [expr {$x + $width - 1}] $y]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      set chosen $candidate
      break
    }
  }
  lassign $chosen distance x y orient
  set group NULL
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {[inside $box $x $y]} {
        set group [lindex [$region getGroups] 0]
      }
    }
  }
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr x [[$inst getMaster] getWidth]
  }
  puts [format "%s: %d cells placed %.1f um from the port" $port [llength $cells] [ord::dbu_to_microns $distance]]
}

foreach {port patterns} $port_registers {
  place_at_port $port $patterns
}

# GLOBAL PLACEMENT
# Timing-driven placement keeps the buffers that it adds, so the cells of the netlist are listed first
set placed_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set placed_cells [$inst getName] 1
}
global_placement -timing_driven -density $place_density
join_groups $placed_cells

# READ REGISTERS
# Each register that a macro's data output drives, and any buffer or inverter before it, moves under
# that pin, since the read leaves about 0.35 ns for the wire and the setup, and global placement
# leaves these registers hundreds of microns along their strip
set moved 0
set read_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  set read_macro 0
  foreach pattern $read_macros {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set read_macro 1
    }
  }
  if {!$read_macro} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]]} {
      continue
    }
    set box [$pin getBBox]
    set nets [list [$pin getNet]]

    # In the first row past the halo on the pin's side, which lies within one row height of it
    if {[$box yMin] - [[$inst getBBox] yMin] < [[$inst getBBox] yMax] - [$box yMax]} {
      set row_y [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 15.0]}]
    } else {
      set row_y [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu 13.78]}]
    }
    lappend read_nets [[$pin getNet] getName]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {![$load isInputSignal] || !([regexp {^sg13g2_(buf|inv)_} $master] || [string match sg13g2_sdf* $master])} {
          continue
        }
        $cell setLocation [expr {([$box xMin] + [$box xMax] - [[$cell getMaster] getWidth]) / 2}] $row_y
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach out [$cell getITerms] {
            if {[$out isOutputSignal]} {
              lappend nets [$out getNet]
            }
          }
        } else {
          incr moved
        }
      }
    }
  }
}
puts "read registers moved under their pins: $moved"

# The kit's SRAM views give each data output a capacitance limit that no load meets, so repair would
# put buffers between the pin and its register. The register sits under the pin, so the net is kept
# as it is, and the limit is listed as a macro pin limit at sign-off.
foreach name $read_nets {
  set_dont_touch [get_nets $name]
}
source flow/stitch.tcl

# Nets from a port straight to a block's pin keep their wire, since a buffer on them has no row nearby
foreach pattern $direct_nets {
  set_dont_touch [get_nets $pattern]
}

# ELECTRICAL REPAIR
# scan_en is held by case analysis in func, so its tree is only built when asked for
if {$port_buffers} {
  buffer_ports
}

# The buffer stays through repair, which otherwise took the reset port's buffer out again, and joins
# the closed group whose rows hold its place, since these take port buffers alone
proc keep_in_closed_rows {buffer x y} {
  set_dont_touch $buffer
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  foreach name $::closed_groups {
    set group [[ord::get_db_block] findGroup $name]
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}

# Each buffer starts at its pin, just inside the core
set core [[ord::get_db_block] getCoreArea]
foreach pattern $buffered_ports {
  foreach port [get_ports $pattern] {
    set pin [lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0]
    set box [$pin getBBox]
    set inside [ord::microns_to_dbu 2.0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inside), [$core xMax] - $inside)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inside), [$core yMax] - $inside)}]
    # An output's buffer drives the port alone, since the register behind it may have loads inside
    if {[get_property $port direction] eq "output"} {
      set wire [list -load_pins $port]
    } else {
      set wire [list -net [get_nets -of_objects $port]]
    }
    set buffer [insert_buffer -buffer_cell $port_buffer_cell {*}$wire -buffer_name port_buffer -net_name port_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
    keep_in_closed_rows $buffer $x $y
  }
}

# A block's outputs that face the closed rows get a buffer there too, since the slices' credit
# outputs otherwise drove 0.46 pF of wire to their registers in the spine
foreach pin [expr {[llength $block_pin_buffers] ? [get_pins $block_pin_buffers] : {}}] {
  set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
  set x [expr {[$core xMin] + [ord::microns_to_dbu 2.0]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $pin] \
    -buffer_name block_buffer -net_name block_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  keep_in_closed_rows $buffer $x $y
}
estimate_parasitics -placement
repair_design_with_case_ports
join_groups $placed_cells

# RESET TREE
# The synchronised reset reaches every flop of the level through the scan bypass mux and the tree that
# electrical repair has just built. Setup repair would otherwise rebuffer it path by path into chains
# of small buffers, so the tree is kept as built and its recovery paths are judged on it.
set reset_nets [reset_tree $reset_root]
puts "reset tree nets kept: [llength $reset_nets]"
foreach net $reset_nets {
  set_dont_touch [get_nets $net]
}

# SETUP REPAIR
# Hold waits for the clock tree, since with ideal clocks it only sees the SRAMs' hold times. Cells
# that repair puts in closed area move far when legalised, so a second round mends their paths.
repair_timing -setup -setup_margin $setup_margin
join_groups $placed_cells
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_groups $placed_cells

# DETAILED PLACEMENT
detailed_placement
check_placement

# TIMING
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} > $build/reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $build/reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.rpt

write_db $build/5_place.odb
write_def $build/5_place.def
