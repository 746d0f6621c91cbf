set previous 2_floorplan
source flow/load.tcl

# FLOP SWAP
# Each flop becomes its scan twin, with the enable on scan_en. Until the chains are stitched by
# location after placement, each scan input reads the flop's own output, which holds it in shift.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(dfrbpq?)_([0-9])$} [[$inst getMaster] getName] -> kind size]} {
    continue
  }

  # The twin has two pins more, so the instance is made anew under its name with the same nets
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster sg13g2_s${kind}_$size] $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }

  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block "${name}_scan_q"]
    [$flop findITerm Q] connect [dict get $nets Q]
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $nets Q]
  incr swapped
}
puts "scan flops: $swapped"

# CLOCK GATES
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    incr gates
  }
}
puts "clock gates with test enable: $gates"

# STARTING AREA
# The floorplan check holds this area, as synthesized with scan flops, to the starting utilisation
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
file mkdir $build/reports
set report [open $build/reports/3_scan_area.txt w]
puts $report "cell_area [format %.1f $area]"
close $report

write_db $build/3_scan.odb
