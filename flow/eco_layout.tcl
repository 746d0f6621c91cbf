set previous release
source flow/corners.tcl
source flow/corner_repair.tcl
set block [ord::get_db_block]

# EDITS
# The edit file calls eco_connect once for each pin that moves. Spare gates and their tie nets are
# dont_touch, which blocks any change of their pins, so the mark is lifted for the move and set again.
# Clock and scan pins stay where they are, so that a spare flop keeps its clock and its chain.
set edited [dict create]
set moved_pins {}

proc eco_connect {instance pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco_connect: no instance $instance"
  }
  set pin [$inst findITerm $pin_name]
  if {$pin eq "NULL" || ![$pin isInputSignal] && ![$pin isOutputSignal]} {
    error "eco_connect: $instance has no signal pin $pin_name"
  }
  if {[[$pin getMTerm] getSigType] eq "CLOCK" || $pin_name in {SCD SCE}} {
    error "eco_connect: $instance/$pin_name is a clock or scan pin"
  }
  set old [$pin getNet]
  set net [$block findNet $net_name]
  foreach held [list $old $net] {
    if {$held ne "NULL" && [$held getSigType] ni {SIGNAL}} {
      error "eco_connect: $instance/$pin_name would move on or off [$held getName], a [$held getSigType] net"
    }
  }
  if {$old ne "NULL" && $old eq $net} {
    puts "eco_connect: $instance/$pin_name is already on $net_name"
    return
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }

  set marks [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend marks $old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $inst setDoNotTouch 0
    $pin disconnect
    dict set ::edited [$old getName] 1
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $pin connect $net
  dict set ::edited [$net getName] 1
  lappend ::moved_pins $pin
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
  puts [format "eco_connect: %s/%s from %s to %s" $instance $pin_name \
    [expr {$old eq "NULL" ? "no net" : [$old getName]}] $net_name]
}

# The router's session of edits opens before the first one
global_route -start_incremental
source $::env(ECO_EDITS)
set edited_nets [lsort [dict keys $edited]]
if {![llength $edited_nets]} {
  error "the edit file $::env(ECO_EDITS) moves no pin"
}

# Each edited net that has loads must have exactly one driver, a cell's output or an input port
foreach name $edited_nets {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      incr drivers
    } elseif {[$pin isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads && !$drivers)} {
    error "net $name has $drivers drivers and $loads loads after the edits"
  }
}
set file [open $build/reports/eco_nets.txt w]
puts $file [join $edited_nets \n]
close $file
puts "[llength $edited_nets] nets with other pins: $edited_nets"

# ROUTING OF THE EDITED NETS
# Only the edited nets lose their wires. Every other signal net, the clock nets among them, is made
# special while the router runs, so that its wiring counts as fixed metal. Left free, the router moved
# the wires of nets that no edit touched to make room for the edited ones (run eco-flow-1). ECO_HOLD=0
# leaves them free, to show that.
foreach name $edited_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# A held wire that runs over a moved pin, on its layer or the next one up, can leave the router no
# way into the pin, as over six of the slice's 21 spare MUX2 outputs (run eco-flow-1). Such wires
# are reported, so that a failed route names them.
set report [open $build/reports/eco_crossings.rpt w]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $edited [$net getName]]} {
    continue
  }
  set reach [$wire getBBox]
  foreach pin $moved_pins {
    set box [$pin getBBox]
    if {[$box xMax] < [$reach xMin] || [$box xMin] > [$reach xMax] || [$box yMax] < [$reach yMin] \
        || [$box yMin] > [$reach yMax]} {
      continue
    }
    set level 1
    foreach pin_shape [[$pin getMTerm] getMPins] {
      foreach geometry [$pin_shape getGeometry] {
        set level [[$geometry getTechLayer] getRoutingLevel]
      }
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] ni [list $level [expr {$level + 1}]]} {
        continue
      }
      if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] \
          && [$shape yMin] < [$box yMax]} {
        puts $report [format "%s/%s lies under %s on %s" [[$pin getInst] getName] [[$pin getMTerm] getName] \
          [$net getName] [[$shape getTechLayer] getName]]
        break
      }
    }
  }
}
close $report
puts [exec cat $build/reports/eco_crossings.rpt]

set hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)}]
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL" \
      && ![dict exists $edited [$net getName]] && $hold} {
    $net setSpecial
    lappend held_nets $net
  }
}
puts "[llength $held_nets] nets held"
global_route -end_incremental
detailed_route_metal_only -output_drc $build/reports/eco_route_drc.rpt -verbose 1
foreach net $held_nets {
  $net clearSpecial
}

# ROUTE CHECKS
check_routed_wires
check_antennas -report_file $build/reports/eco_antenna.rpt
detailed_route -check_only -output_drc $build/reports/8_final_drc.rpt

# PARASITICS AND TIMING
# Each corner is extracted as the final stage extracts it, into the same files
read_corner_parasitics $build/8_final
report_corner_timing 8_final {fast hold slow hold_slow}

# SPARE CELLS
# A spare is used once one of its inputs, clock and scan pins aside, lies on a net that no tie cell
# drives, or once a spare gate's output has a load. A spare flop's output always has one, the next
# scan input, at times behind a hold buffer.
proc spare_used {inst} {
  set flop [expr {[[$inst getMaster] getName] eq $::spare_flop}]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] in {SCD SCE}} {
      continue
    }
    if {[$pin isInputSignal]} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          return 1
        }
      }
      if {[llength [$net getBTerms]]} {
        return 1
      }
    } elseif {[$pin isOutputSignal] && !$flop && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return 1
    }
  }
  return 0
}

set report [open $build/reports/eco_spares.rpt w]
foreach region $spare_regions {
  set cells {}
  set used {}
  foreach inst [$block getInsts] {
    if {[string match spare_${region}_* [$inst getName]] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend cells [$inst getName]
      if {[spare_used $inst]} {
        lappend used [$inst getName]
      }
    }
  }
  puts $report [format "%s: %d spares, %d used, %d left" $region [llength $cells] [llength $used] \
    [expr {[llength $cells] - [llength $used]}]]
  foreach name [lsort $used] {
    puts $report "  $name"
  }
}
close $report
puts [exec cat $build/reports/eco_spares.rpt]

write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells $fill_cells $build/8_final.v
