set_thread_count $::env(THREADS)

# LAYOUT
source flow/read_lefs.tcl
read_def $::env(DEF)

# LONGEST NETS
# Signal nets by the half perimeter of their pins, and the buffers and inverters that drive or load
# each of them
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lengths {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  lappend lengths [list [$net getName] [expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]]
}
set longest [lrange [lsort -real -decreasing -index 1 $lengths] 0 [expr {$::env(NET_COUNT) - 1}]]

set report [open $::env(REPORT) w]
set kept_nets [dict create]
puts $report [format "%-40s %9s  %s" net "span um" "repeaters on it"]
set repeaters {}
foreach entry $longest {
  lassign $entry name length
  set net [[ord::get_db_block] findNet $name]
  set found {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      lappend found "[$inst getName] ([[$inst getMaster] getName])"
      lappend repeaters [$inst getName]
    }
  }
  puts $report [format "%-40s %9.0f  %s" $name $length [join $found ", "]]
  dict set kept_nets $name 1
}
close $report

# PICTURE
# Without a display nothing can be highlighted, so this session drops every other signal wire and
# every standard cell but the repeaters, and draws what is left: macros, the nets and their repeaters
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && ![dict exists $kept_nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set repeaters [lsort -unique $repeaters]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -exact -sorted $repeaters [$inst getName]] < 0} {
    odb::dbInst_destroy $inst
  }
}
save_image -resolution $::env(RESOLUTION) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
