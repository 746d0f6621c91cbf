# SETTINGS
set corner $::env(CORNER)
set mode $::env(MODE)
set slices $::env(SLICES)
set inputs [list sdc $::env(SDC) top_netlist $::env(TOP_NETLIST) slice_netlist $::env(SLICE_NETLIST) \
  top_spef $::env(TOP_SPEF) slice_spef $::env(SLICE_SPEF)]
set_thread_count $::env(THREADS)

# SDC RECORD
# The SDC's uncertainty and clock slew limits are kept as it sets them, since no query gives them
# back. Each call still goes through to the timer unchanged.
set sdc_calls {}
foreach command {set_clock_uncertainty set_max_transition} {
  rename $command sdc_$command
  proc $command {args} [format {
    lappend ::sdc_calls [list %1$s {*}$args]
    uplevel 1 [list sdc_%1$s {*}$args]
  } $command]
}

# LIBRARIES AND NETLISTS
# The slice comes from its own netlist, so no Liberty view of it is read
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design fw_top
foreach slice $slices {
  if {![get_property [get_cells $slice] is_hierarchical]} {
    error "$slice is not linked from the slice's netlist"
  }
}

# PARASITICS AND CONSTRAINTS
# The parasitics are read again after the SDC, whose set_load is timed wrongly until they are
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach slice $::slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in: $annotation"
}

# Rising clock arrival, early and late, at a pin
proc clock_arrival {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Level of a pin, which is a slice instance or top
proc pin_level {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}
