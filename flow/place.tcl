set previous 4_pdn
source flow/load.tcl
file mkdir $build/reports

set_routing_layers -signal $routing_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# READ REGISTERS
# Each register that a macro's data output drives, and any buffer before it, moves under that pin,
# since the read leaves about 0.35 ns for the wire and the setup, and global placement leaves these
# registers hundreds of microns along their strip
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

    # Just outside the macro's edge on the pin's side; legalisation takes the nearest free row
    if {[$box yMin] - [[$inst getBBox] yMin] < [[$inst getBBox] yMax] - [$box yMax]} {
      set row_y [expr {[[$inst getBBox] yMin] - [ord::microns_to_dbu 15.0]}]
    } else {
      set row_y [expr {[[$inst getBBox] yMax] + [ord::microns_to_dbu 11.0]}]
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
        if {![$load isInputSignal] || !([string match sg13g2_buf_* $master] || [string match sg13g2_sdf* $master])} {
          continue
        }
        $cell setLocation [expr {([$box xMin] + [$box xMax] - [[$cell getMaster] getWidth]) / 2}] $row_y
        if {[string match sg13g2_buf_* $master]} {
          lappend nets [[$cell findITerm X] getNet]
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
estimate_parasitics -placement
repair_design -case_ports

# RESET TREE
# The synchronised reset reaches every flop of the level through the scan bypass mux and the tree that
# electrical repair has just built. Setup repair would otherwise rebuffer it path by path into chains of small buffers, so
# the tree is kept as built and its recovery paths are judged on it.
set reset_nets {}
set frontier {}
if {$reset_root ne ""} {
  set frontier [get_nets $reset_root]
}
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend reset_nets $net
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[regexp {sg13g2_(buf|inv)_} $master] || ([llength $reset_nets] == 1 && [regexp {sg13g2_mux2_} $master])} {
      foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend frontier [get_nets -of_objects $out]
      }
    }
  }
}
puts "reset tree nets kept: [llength $reset_nets]"
foreach net $reset_nets {
  set_dont_touch $net
}

# SETUP REPAIR
# Hold waits for the clock tree, since with ideal clocks it only sees the SRAMs' hold times. Cells
# that repair puts in closed area move far when legalised, so a second round mends their paths.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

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
