set level $::env(LEVEL)
set slices $::env(SLICES)
set_thread_count $::env(THREADS)

# LIBRARIES AND NETLISTS
# The layout links flat from the netlists of both levels, the model as one cell in a wrapper
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    error "$slice is not linked from the slice's netlist"
  }
}

# PARASITICS
proc read_parasitics {} {
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  }
  foreach slice $::slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_parasitics

# CONSTRAINTS
# The level's own SDC gives the clock, derates, case analysis and loads, read as for the views:
# without port drivers and before the tree, so that no delay names a pin inside the level.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Every port at 0 ns from clk at its pin and no uncertainty, so that each slack reads as the port's
# own setup, hold or clock-to-output
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_clock_uncertainty 0 [get_clocks clk]

# The model times rst_n by the synchroniser's recovery check, not by the SDC's bound on its wire
unset_path_exceptions -setup -from [get_ports rst_n]

# set_load is timed wrongly until the parasitics are read again
read_parasitics

if {$::env(SPEF) ne ""} {
  source flow/check_annotation.tcl
}

# PORT FIGURES
set facts [open $::env(FACTS).part w]
puts $facts "level $level"
puts $facts "corner $::env(CORNER)"
puts $facts "source $::env(SOURCE)"
puts $facts "period [get_property [get_clocks clk] period]"
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
  } else {
    set properties {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}
  }
  puts $facts "[get_property $port direction] $name [lmap property $properties {get_property $port $property}]"

  # Clock at the register on the port's worst path, midway between early and late. The fanout walk
  # stops at the slices' pins, so the register is taken from the path.
  if {$::env(SOURCE) ne "layout"} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set ends [lmap end [find_timing_paths -from $port -path_delay max] {$end pin}]
  } else {
    set ends [lmap end [find_timing_paths -to $port -path_delay max] {$end startpoint}]
  }
  set registers {}
  foreach end $ends {
    lappend registers {*}[get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
  }
  set arrivals {}
  foreach pin $registers {
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {[llength $arrivals]} {
    puts $facts "clock $name [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]"
  }
}
puts $facts "end"
close $facts
file rename -force $::env(FACTS).part $::env(FACTS)
