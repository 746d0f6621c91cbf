source flow/flat_load.tcl
set facts [open $::env(CLOCK_FACTS) w]
puts $facts "corner $corner"
puts $facts "mode $mode"
puts $facts "unannotated $unannotated"
foreach {name path} $inputs {
  puts $facts "input $name $path"
}
foreach call $sdc_calls {
  puts $facts "sdc $call"
}

# CLOCK TREE
# Every pin from each clock's source to the register clock pins, through buffers, gates and the
# slices' clock ports
set tree_pins [dict create]
set reached [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set tree_pins [get_full_name $source] [get_property $source slew_max]
    set frontier [get_nets -of_objects $source]
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach pin [get_pins -of_objects $net] {
        set name [get_full_name $pin]
        if {[get_property $pin direction] ne "input" || [dict exists $tree_pins $name]} {
          continue
        }
        if {[get_property $pin is_hierarchical]} {
          lappend frontier [get_nets $name]
          continue
        }
        dict set tree_pins $name [get_property $pin slew_max]
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_clock_gate] && [get_property $pin is_register_clock]} {
          dict set reached $name 1
          continue
        }
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          dict set tree_pins [get_full_name $out] [get_property $out slew_max]
          set next [get_nets -quiet -of_objects $out]
          if {[llength $next]} {
            lappend frontier $next
          }
        }
      }
    }
  }
}
dict for {name slew} $tree_pins {
  puts $facts "tree $name [expr {$slew eq "" ? "none" : $slew}]"
}

# CLOCK PINS OF FLOPS AND MACROS
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set kind [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macro" : "flop"}]
  lassign [clock_arrival $pin] early late
  puts $facts "sink $name [pin_level $name] $kind [dict exists $reached $name] $early $late"
}
close $facts
