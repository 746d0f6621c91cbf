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
        $cell setLocation [expr {([$box xMin] + [$box xMax] - [[$cell getMaster] getWidth]) / 2}] [lindex [$cell getLocation] 1]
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
