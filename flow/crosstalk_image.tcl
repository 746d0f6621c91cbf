set_thread_count $::env(THREADS)

# LAYOUT
source flow/read_lefs.tcl
read_def $::env(DEF)
set block [ord::get_db_block]

# VICTIMS AND AGGRESSORS
set roles [dict create]
set file [open $::env(NET_LIST)]
foreach line [split [read $file] \n] {
  if {[llength $line] == 2} {
    dict set roles [lindex $line 1] [lindex $line 0]
  }
}
close $file
set found [dict create]
foreach net [$block getNets] {
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $roles $name]} {
    dict set found $name [list $net [dict get $roles $name]]
  }
}
if {[dict size $found] != [dict size $roles]} {
  error "[expr {[dict size $roles] - [dict size $found]}] listed nets are not in $::env(DEF)"
}
puts "drawing [dict size $found] nets"

# RENDERS
# Without a display nothing can be highlighted, so the layout is drawn whole and then taken apart:
# standard cells and every other wire go, then the victims' wires, then the aggressors'. The
# differences between the renders give each colour's pixels.
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
proc render {name} {
  save_image -area $::area -resolution $::env(RESOLUTION) -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} $::env(RENDER_PREFIX)_$name.ppm
}
render full

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $found [string map {\\ {}} [$net getName]]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
render both

foreach role {victim aggressor} next {aggressors macros} {
  dict for {name entry} $found {
    lassign $entry net kind
    if {$kind eq $role && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  render $next
}
