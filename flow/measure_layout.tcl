set level $::env(LEVEL)
source flow/$level.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set out [open $::env(OUT) w]

proc box_line {kind box args} {
  set microns {}
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend microns [format %.4f [ord::dbu_to_microns $value]]
  }
  join [list $kind {*}$args {*}$microns] "\t"
}

# SETTINGS
puts $out [join [list database $::env(ODB) [lindex [exec md5sum $::env(ODB)] 0] [clock format [file mtime $::env(ODB)] -format %Y-%m-%dT%H:%M:%S -gmt 1]] "\t"]
puts $out [join [list level $level] "\t"]
foreach name {target_utilisation utilisation_tolerance macro_halo} {
  if {![info exists $name]} {
    error "flow/$level.tcl sets no $name"
  }
  puts $out [join [list setting $name [set $name]] "\t"]
}

# OUTLINE AND ROWS
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach row [$block getRows] {
  puts $out [box_line row [$row getBBox]]
}

# MACROS AND BLOCKAGES
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    set halo_text -
  } else {
    set halo_text [join [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {
      format %.4f [ord::dbu_to_microns $value]
    }] ,]
  }
  puts $out [box_line macro [$inst getBBox] [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] $halo_text]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox] [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getMaxDensity]]
}

# CELLS
# Fill and decap cells (LEF class CORE SPACER) and taps count apart from the logic
set counts [dict create logic 0 fill 0 tap 0 unplaced 0]
set areas [dict create logic 0.0 fill 0.0 tap 0.0 unplaced 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller]} {
    set kind fill
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind logic
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {[$inst isPlaced]} {
    puts $out [box_line cell [$inst getBBox] [$inst getName] $kind]
  } else {
    dict incr counts unplaced
    dict set areas unplaced [expr {[dict get $areas unplaced] + $area}]
  }
}
foreach kind [dict keys $counts] {
  puts $out [join [list cells $kind [dict get $counts $kind] [format %.4f [dict get $areas $kind]]] "\t"]
}

puts $out end
close $out
