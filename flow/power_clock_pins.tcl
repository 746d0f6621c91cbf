foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The parasitics name their hierarchy with the file's own divider
set spef [open $::env(SPEF)]
set divider /
while {[gets $spef line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $spef
sta::set_path_divider $divider
read_spef $::env(SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
if {$::env(PORTS_SDC) ne ""} {
  source $::env(PORTS_SDC)
}
# The annotation keeps its figures in a namespace of its own
namespace eval ::so {}
source $::env(ACTIVITY)

# FLOPS AS ANNOTATED
set flops [all_registers -cells -edge_triggered]
set clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set clock_pins [get_full_name $pin] 1
}
# Each flop's power, and the toggle rates (per second) of its clock and output pins
proc write_flops {path flops clock_pins} {
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_toggles\toutput_toggles"
  foreach inst $flops {
    set clock 0
    set output 0
    foreach pin [get_pins -of_objects $inst] {
      if {[$pin is_pwr_gnd]} {
        continue
      }
      set density [lindex [get_property $pin activity] 0]
      if {[dict exists $clock_pins [get_full_name $pin]]} {
        set clock $density
      } elseif {[get_property $pin direction] eq "output"} {
        set output [expr {max($output, $density)}]
      }
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
      {*}[sta::instance_power $inst [sta::cmd_scene]] $clock $output] \t]
  }
  close $table
}
write_flops $::env(OUT)/flops_annotated.tsv $flops $clock_pins

# CLOCK ONLY
# Every pin of a flop but its clock stops toggling, its output too, so that what remains is the power
# that the clock pin draws with the data still. Each pin keeps its duty, since the clock pin's power
# depends on the state it is held in (a flop held in reset draws other power).
# Every duty is read before the first is set, because each set makes the next read propagate the
# activity through the whole design again.
set duties {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [dict exists $clock_pins [get_full_name $pin]]} {
      continue
    }
    lappend duties $pin [lindex [get_property $pin activity] 1]
  }
}
set held 0
foreach {pin duty} $duties {
  sta::set_power_pin_activity $pin 0 $duty
  incr held
}
puts "flops [llength $flops], clock pins [dict size $clock_pins], pins held $held"
write_flops $::env(OUT)/flops_clock.tsv $flops $clock_pins
