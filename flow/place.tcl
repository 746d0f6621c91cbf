set previous 4_pdn
source flow/load.tcl
file mkdir $build/reports

source flow/groups.tcl
source flow/geometry.tcl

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
# in the band. The loads of each such net in a fenced group get their own buffer at the middle of the
# group's region, so the net crosses into the region once, and the buffer is kept from repair.
set block [ord::get_db_block]
if {[llength [$block getGroups]]} {
  set feed_master [[ord::get_db] findMaster $group_feed_buffer]
  foreach name [list scan_en {*}[lrange [reset_tree $reset_root] 1 end]] {
    set net [$block findNet $name]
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
      set buffer [odb::dbInst_create $block $feed_master "[$group getName]_[string map {. _} $name]_feed"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $feed
      foreach load $loads {
        $load disconnect
        $load connect $feed
      }
      $buffer setLocation {*}[centre [lindex [[$group getRegion] getBoundaries] 0]]
      $buffer setPlacementStatus PLACED
      $group addInst $buffer
      set_dont_touch [get_cells [$buffer getName]]
    }
  }
}

# REGISTERS AT PORTS
# The reset synchroniser stands in the open row nearest its port and stays there, in the fenced
# region that holds that row if there is one. Left to global placement it sat 1.1 mm inside, and the
# port's slew repair became a chain of about 40 buffers that missed the bound on the reset's arrival
# by 3.69 ns once the tree was built (run top-route-4).
foreach {port patterns} $port_registers {
  lassign [centre [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]] pin_x pin_y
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
  foreach name $closed_groups {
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
    lappend candidates [list [distance $x $y $pin_x $pin_y] $x $y [$row getOrient]]
  }
  set chosen {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate span x y orient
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
  lassign $chosen span x y orient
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
  puts [format "%s: %d cells placed %.1f um from the port" $port [llength $cells] [um $span]]
}

# SYNTHESIS BUFFERS
# Where the level asks for it, the buffers of synthesis go before placement and electrical repair
# buffers each net again from its placed driver. Kept, they drove up to 49 loads each and repair
# buffered them a second time. A buffer that drives a port stays: taken out, it joined the tie net of
# the tied-low scan outputs and slice inputs to scan_out[0], whose name the tie net then kept, and
# sign-off read the chain's output and u_slice1/cfg_allow as one net.
if {[info exists synthesis_buffers_removed] && $synthesis_buffers_removed} {
  set removed {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set drives_port 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]]} {
        set drives_port 1
      }
    }
    if {!$drives_port} {
      lappend removed [get_cells [$inst getName]]
    }
  }
  # An empty list would take out every buffer
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "synthesis buffers removed: [llength $removed]"
}

# PORT GATES
# Gates that the level names between a block's outputs and its ports are kept from here on. Written as
# logic, timing-driven placement remapped the top's credit gates and left them in the spine, 1.4 mm from
# both the slices' pins and the ports, and the crosstalk passes then buffered those wires round by round
# (run top-credit-1).
set port_gate_cells {}
if {[info exists port_gates]} {
  foreach inst [$block getInsts] {
    if {[regexp $port_gates [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend port_gate_cells $inst
    }
  }
  if {![llength $port_gate_cells]} {
    error "no instance matches port_gates $port_gates"
  }
}

# GLOBAL PLACEMENT
# Timing-driven placement keeps the buffers that it adds, so the cells of the netlist are listed first.
# Where placement_repairs is 0 it still weights nets by timing but leaves the netlist to the repairs
# that follow.
set placed_cells [cell_names]
if {[info exists placement_repairs] && !$placement_repairs} {
  global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}
join_groups $placed_cells
source flow/spares.tcl

# READ REGISTERS
# Each register that a macro's data output drives, and any buffer or inverter before it, moves under
# that pin, since the read leaves about 0.35 ns for the wire and the setup (run top-place-1), and
# global placement leaves these registers hundreds of microns along their strip.
set moved 0
set read_nets {}
foreach inst [$block getInsts] {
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

# Synthesis put a pair of inverters between most data outputs and their registers, which moved
# under the pin with the register, so the pair only costs delay and is taken out. This is done after
# global placement, so that the placement stays as it was with the pairs.
set pairs 0
foreach name $read_nets {
  set net [$block findNet $name]
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $loads] != 1} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {![regexp {^sg13g2_inv_} [[$first getMaster] getName]]} {
    continue
  }
  set middle [[$first findITerm Y] getNet]
  set seconds [lmap term [$middle getITerms] { expr {[$term isInputSignal] ? [$term getInst] : [continue]} }]
  if {[llength $seconds] != 1 || [llength [$middle getBTerms]] || \
    ![regexp {^sg13g2_inv_} [[[lindex $seconds 0] getMaster] getName]]} {
    continue
  }
  set second [lindex $seconds 0]
  set output [[$second findITerm Y] getNet]
  if {[llength [$output getBTerms]] || [llength [$output getITerms]] != 2} {
    continue
  }
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      $term disconnect
      $term connect $net
    }
  }
  odb::dbInst_destroy $second
  odb::dbInst_destroy $first
  odb::dbNet_destroy $middle
  odb::dbNet_destroy $output
  incr pairs
}
puts "inverter pairs taken off read nets: $pairs"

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

# RESET AND SCAN ENABLE TREES
# Each net of the synchronised reset with more loads than the library's fanout limit gets a tree of
# buffers: the loads are cut at the median of their longer spread into parts within the limit, and
# each part gets a buffer at the member nearest its centre. Left to repair, the reset reached a
# queue's flops through long strings of buffers.
proc split_loads {loads count} {
  if {$count <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set left [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $left / $count}]
  concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $left] \
    [split_loads [lrange $sorted $cut end] [expr {$count - $left}]]
}

# At most reset_fanout pins that stand for all of the loads, each load a list of pin, x and y. The tree
# is built from the loads up, and each level cuts its pins into as few parts as the limit allows, so
# that every buffer but a few takes a full share. Cut into reset_fanout parts from the root down, the
# leaves of release 1.2 drove five to eight flops, and its reset took 1,250 buffers.
proc reset_part {loads prefix} {
  global reset_fanout reset_buffers
  set block [ord::get_db_block]
  while {[llength $loads] > $reset_fanout} {
    set level {}
    set count [expr {([llength $loads] + $reset_fanout - 1) / $reset_fanout}]
    foreach part [split_loads $loads $count] {
      if {![llength $part]} {
        continue
      }
      set xs [lmap load $part {lindex $load 1}]
      set ys [lmap load $part {lindex $load 2}]
      set cx [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set spread [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      foreach {reach cell} $reset_buffers {
        if {$spread <= $reach} {
          break
        }
      }
      set nearest [lindex [lsort -integer -index 0 [lmap load $part \
        {list [distance [lindex $load 1] [lindex $load 2] $cx $cy] [lindex $load 1] [lindex $load 2]}]] 0]
      dict incr ::tree_counts $prefix
      set name "${prefix}_[dict get $::tree_counts $prefix]"
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm X] connect $net
      foreach load $part {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $net
      }
      $buffer setLocation [lindex $nearest 1] [lindex $nearest 2]
      $buffer setPlacementStatus PLACED

      lappend level [list [$buffer findITerm A] [lindex $nearest 1] [lindex $nearest 2]]
    }
    set loads $level
  }
  return $loads
}

# Buffers that synthesis put on the reset go, except the regions' feeds, so that their loads hang on
# the net that fed them
proc collapse_buffers {net} {
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![$pin isInputSignal] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match *_feed [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm X] getNet]
    collapse_buffers $out
    foreach load [$out getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }

  # An inverter pair hands its loads back too, and the first inverter goes once nothing else reads it.
  # Synthesis left the slices' scan enables and the verdict gates' test enables behind such a pair,
  # on a small net that no tree covers and that repair leaves alone under case analysis (3.5 ns of
  # slew at sign-off, run signoff-13-2).
  foreach pin [$net getITerms] {
    set first [$pin getInst]
    if {![$pin isInputSignal] || ![regexp {^sg13g2_inv_} [[$first getMaster] getName]] || [$first isDoNotTouch]} {
      continue
    }
    set inverted [[$first findITerm Y] getNet]
    foreach second_pin [$inverted getITerms] {
      set second [$second_pin getInst]
      if {![$second_pin isInputSignal] || ![regexp {^sg13g2_inv_} [[$second getMaster] getName]] || [$second isDoNotTouch]} {
        continue
      }
      set out [[$second findITerm Y] getNet]
      foreach load [$out getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $second
      odb::dbNet_destroy $out
    }
    if {[llength [$inverted getITerms]] == 1 && ![llength [$inverted getBTerms]]} {
      odb::dbInst_destroy $first
      odb::dbNet_destroy $inverted
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [regexp {^sg13g2_buf_} [[[$pin getInst] getMaster] getName]] \
        && ![string match *_feed [[$pin getInst] getName]]} {
      collapse_buffers $net
      break
    }
  }
}

# The regions' feed buffers stay, but their inputs may move to a branch of the tree
set feeds {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match *_feed [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend feeds $inst
  }
}
# The scan enable gets the same tree where the level asks for it, from a root buffer at its port. Left
# to electrical repair, it took 1,085 buffers in release 1.2 and about 2,000 once placement added none.
set planned_trees [list reset_tree $reset_root]
if {[info exists scan_enable_tree] && $scan_enable_tree} {
  lappend planned_trees scan_tree scan_en
}
set tree_counts [dict create reset_tree 0 scan_tree 0]
set tree_nets {}
foreach {prefix tree_root} $planned_trees {
  foreach name [reset_tree $tree_root] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    collapse_buffers $net
    set loads {}
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        lassign [[$pin getInst] getLocation] x y
        lappend loads [list $pin $x $y]
      }
    }
    if {[llength $loads] > $reset_fanout} {
      # The root's branches span the die, so a strong buffer at the driver takes them
      set tops [reset_part $loads $prefix]
      dict incr tree_counts $prefix
      set root [odb::dbInst_create $block [[ord::get_db] findMaster $reset_root_buffer] \
        "${prefix}_[dict get $tree_counts $prefix]"]
      set branches [odb::dbNet_create $block "[$root getName]_net"]
      [$root findITerm A] connect $net
      [$root findITerm X] connect $branches
      foreach top $tops {
        [lindex $top 0] connect $branches
      }
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          lassign [[$pin getInst] getLocation] x y
          $root setLocation $x $y
        }
      }
      foreach port [$net getBTerms] {
        set core [$block getCoreArea]
        lassign [centre [[lindex [$port getBPins] 0] getBBox]] x y
        set inset [ord::microns_to_dbu 2.0]
        $root setLocation [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
          [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
      }
      $root setPlacementStatus PLACED
    }
  }
  lappend tree_nets {*}[reset_tree $tree_root]
}
foreach inst $feeds {
  $inst setDoNotTouch 1
}
# Only the nets that the planned buffers drive are kept. A small net on the way, such as the inverted
# scan enable to the slices and the verdict gates, is left to repair: kept, it reached them at 4.5 ns
# of slew.
foreach name $tree_nets {
  foreach pin [[$block findNet $name] getITerms] {
    if {[$pin isOutputSignal] && [regexp {^(reset_tree|scan_tree)_} [[$pin getInst] getName]]} {
      set_dont_touch [get_nets $name]
    }
  }
}
set reset_tree_count [dict get $tree_counts reset_tree]
puts "planned trees: $reset_tree_count reset buffers, [dict get $tree_counts scan_tree] scan enable buffers, [llength $tree_nets] nets"

# CHANNEL CROSSINGS
# A net with loads farther than crossing_reach in another area than its driver, where one of the two
# is a fenced crossing group, gets a strong buffer beside its driver for those loads, which stays
# through repair. Left to repair, weak gates drove the wires over the macros between the way channels
# and the band alone, and two such stages stood on the worst path of release 1.0.
proc crossing_area {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return ""
  }
  regsub {_(key|state)$} [$group getName] {}
}

if {[llength $crossing_groups]} {
  estimate_parasitics -placement
}
set crossing_report [open $build/reports/5_place_crossings.rpt w]
set crossings 0
set crossings_left 0
set crossing_master [[ord::get_db] findMaster $crossing_buffer]
foreach net [expr {[llength $crossing_groups] ? [$block getNets] : {}}] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
    continue
  }

  # Constants reach their pins through buffers from a tie cell, which repair splits at the pins, so
  # they are left alone
  set constant 0
  set upstream $driver
  for {set depth 0} {$depth < 100} {incr depth} {
    set master [[$upstream getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      set constant 1
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    set next NULL
    foreach term [[[$upstream findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set next [$term getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set upstream $next
  }
  if {$constant} {
    continue
  }

  set area [crossing_area $driver]
  lassign [$driver getLocation] x y
  set far {}
  foreach pin [$net getITerms] {
    set load [$pin getInst]
    if {![$pin isInputSignal] || [[$load getMaster] isBlock] || [[$pin getMTerm] getName] eq "SCD"} {
      continue
    }
    set load_area [crossing_area $load]
    lassign [$load getLocation] lx ly
    if {$load_area ne $area && ([string match $crossing_groups $area] || [string match $crossing_groups $load_area]) && \
      [distance $lx $ly $x $y] > [ord::microns_to_dbu $crossing_reach]} {
      lappend far $pin
    }
  }
  if {![llength $far]} {
    continue
  }

  # Far loads with setup slack to spare are left to repair
  set slack [tcl::mathfunc::min {*}[lmap pin $far {
    get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slack_max
  }]]
  puts $crossing_report [format "%-40s %3d far loads, slack %7.3f ns, %s" [$net getName] [llength $far] $slack \
    [expr {$slack > $crossing_slack ? "left to repair" : "buffered"}]]
  if {$slack > $crossing_slack} {
    incr crossings_left
    continue
  }
  set name "crossing_buffer_[incr crossings]"
  set buffer [odb::dbInst_create $block $crossing_master $name]
  set wire [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $wire
  foreach pin $far {
    $pin disconnect
    $pin connect $wire
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$driver getGroup] ne "NULL"} {
    [$driver getGroup] addInst $buffer
  }
  $buffer setDoNotTouch 1
}
close $crossing_report
puts "channel crossing buffers: $crossings, nets left to repair: $crossings_left"

# ELECTRICAL REPAIR
# scan_en is held by case analysis in func, so its tree is only built when asked for
if {$port_buffers} {
  buffer_ports
}

# Placement repair rebuilt the slice's reset input as inverters straight from the pin, with no buffer
# left at the port, so the buffer on each kept port stays
foreach port $kept_port_buffers {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[$term isInputSignal]} {
      set_dont_touch [get_cells [[$term getInst] getName]]
    }
  }
}

# Each buffer starts at its pin, just inside the core
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 2.0]
foreach pattern $buffered_ports {
  foreach port [get_ports $pattern] {
    set pin [lindex [[$block findBTerm [get_full_name $port]] getBPins] 0]
    lassign [centre [$pin getBBox]] x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    # An output's buffer drives the port alone, since the register behind it may have loads inside
    if {[get_property $port direction] eq "output"} {
      set wire [list -load_pins $port]
    } else {
      set wire [list -net [get_nets -of_objects $port]]
    }
    set buffer [insert_buffer -buffer_cell $port_buffer_cell {*}$wire -buffer_name port_buffer -net_name port_net \
      -location [list [um $x] [um $y]]]

    # The buffer stays through repair, which otherwise took the reset port's buffer out again, and
    # joins the closed group whose rows hold its place, since these take port buffers alone
    set_dont_touch $buffer
    set inst [$block findInst [get_full_name $buffer]]
    foreach name $closed_groups {
      set group [$block findGroup $name]
      foreach row_box [[$group getRegion] getBoundaries] {
        if {$x >= [$row_box xMin] && $x <= [$row_box xMax] && $y >= [$row_box yMin] && $y <= [$row_box yMax]} {
          $group addInst $inst
        }
      }
    }
  }
}

# Each port gate, and any buffer between it and its port's buffer, moves beside that buffer and into its
# group, where detailed placement legalises it
foreach gate $port_gate_cells {
  set chain [list $gate]
  set target NULL
  set inst $gate
  while {$target eq "NULL"} {
    set loads {}
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        foreach load [[$term getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [$load getInst]
          }
        }
      }
    }
    if {[llength $loads] != 1} {
      error "[$gate getName] reaches [llength $loads] loads before a port buffer"
    }
    set inst [lindex $loads 0]
    if {[string match port_buffer* [$inst getName]]} {
      set target $inst
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend chain $inst
    } else {
      error "[$gate getName] reaches [$inst getName] before a port buffer"
    }
  }
  lassign [$target getLocation] x y
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    if {[$target getGroup] ne "NULL" && [$inst getGroup] ne [$target getGroup]} {
      if {[$inst getGroup] ne "NULL"} {
        [$inst getGroup] removeInst $inst
      }
      [$target getGroup] addInst $inst
    }
  }
  puts "[$gate getName]: [llength $chain] cells beside [$target getName]"
}

# A block's outputs that leave over rows blocked to cells get a buffer just outside the block's halo,
# since repair left the slices' scan outputs driving a millimetre of wire to their first buffer
foreach pin [expr {[llength $block_pin_buffers] ? [get_pins $block_pin_buffers] : {}}] {
  set iterm [$block findITerm [get_full_name $pin]]
  set box [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  lassign [centre $box] x y
  set gap [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set x [expr {[$outline xMin] - $gap}]
  } else {
    set x [expr {[$outline xMax] + $gap}]
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $pin] \
    -buffer_name block_buffer -net_name block_net -location [list [um $x] [um $y]]]
  set_dont_touch $buffer
}
estimate_parasitics -placement

# Electrical repair passes over nets that case analysis holds constant, and left the inverter that
# gates the SRAMs' enables with scan_en driving the top's nine macros across the die, with 5.5 ns of
# slew at sign-off. The test ports are free while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design_with_case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]
join_groups $placed_cells

# RESET NETS KEPT
# The tree's nets are kept again after electrical repair, since setup repair would otherwise rebuffer
# the reset path by path into chains of small buffers, and its recovery paths are judged on the tree.
# As above, only the nets that the planned buffers drive: kept, the inverted scan enable to the top's
# SRAM enable gates drove nine macros across the die with 6.8 ns of slew at sign-off.
set tree_nets {}
foreach {prefix tree_root} $planned_trees {
  foreach name [reset_tree $tree_root] {
    foreach pin [[$block findNet $name] getITerms] {
      if {[$pin isOutputSignal] && [regexp {^(reset_tree|scan_tree)_} [[$pin getInst] getName]]} {
        lappend tree_nets $name
      }
    }
  }
}
puts "planned tree nets kept: [llength $tree_nets]"
foreach net $tree_nets {
  set_dont_touch [get_nets $net]
}

# The trees' buffers are kept too: setup repair took nine in ten of them down to buf_1 for area, with
# up to 1.6 ns of slew, and in capture the reset reaches the gates' enables through them at speed
foreach inst [$block getInsts] {
  foreach {prefix tree_root} $planned_trees {
    if {[string match ${prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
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
