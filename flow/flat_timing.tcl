source flow/flat_load.tcl
set facts [open $::env(FLAT_FACTS) w]
puts $facts "corner $corner"
puts $facts "mode $mode"
puts $facts "period [get_property [get_clocks clk] period]"
puts $facts "unannotated $unannotated"
foreach {name path} $inputs {
  puts $facts "input $name $path"
}
foreach call $sdc_calls {
  puts $facts "sdc $call"
}

# SLACK
foreach side {max min} {
  with_output_to_variable text {report_worst_slack -$side -digits 4}
  if {![regexp {worst slack \S+ (\S+)} $text -> worst]} {
    error "unparsed worst slack: $text"
  }
  with_output_to_variable text {report_tns -$side -digits 4}
  if {![regexp {tns \S+ (\S+)} $text -> tns]} {
    error "unparsed total negative slack: $text"
  }
  puts $facts "worst $side $worst"
  puts $facts "tns $side $tns"
}

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end \
  -digits 4 -no_line_splits > $::env(FLAT_ENDPOINTS)
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end \
  -digits 4 -no_line_splits >> $::env(FLAT_ENDPOINTS)
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 3 > $::env(FLAT_PATHS)
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 3 >> $::env(FLAT_PATHS)

# CLOCK REFERENCES
# A level's port budgets count from the mean clock arrival at its own flops. The top's SDC, read
# flat, takes its reference flop among all flops, the slices' included.
set reference [lindex [at_mean_arrival clk] end]
puts $facts "sdc_reference [get_full_name $reference] [join [clock_arrival $reference]]"
set early_sum [dict create]
set late_sum [dict create]
foreach pin [all_registers -clock_pins] {
  set level [pin_level [get_full_name $pin]]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    continue
  }
  lassign [clock_arrival $pin] early late
  if {[catch {expr {abs($early) < 1e6 && abs($late) < 1e6}} clocked] || !$clocked} {
    error "[get_full_name $pin] has no clock arrival"
  }
  dict lappend early_sum $level $early
  dict lappend late_sum $level $late
}
foreach level [concat top $slices] {
  if {![dict exists $early_sum $level]} {
    error "no clocked flop found in $level"
  }
  set flops [llength [dict get $early_sum $level]]
  set clock_pin [expr {$level eq "top" ? [get_ports clk] : [get_pins $level/clk]}]
  lassign [clock_arrival $clock_pin] pin_early pin_late
  puts $facts [format "reference %s %d %.4f %.4f %.4f %.4f" $level $flops \
    [expr {[tcl::mathop::+ {*}[dict get $early_sum $level]] / $flops}] \
    [expr {[tcl::mathop::+ {*}[dict get $late_sum $level]] / $flops}] $pin_early $pin_late]
}

# SLICE PORTS
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
      required_max_rise required_max_fall required_min_rise required_min_fall} {
      set value [get_property $pin $property]
      lappend values [expr {$value eq "" ? "none" : $value}]
    }
    puts $facts "port $slice [get_property $pin name] [get_property $pin direction] $values"
  }
}
close $facts
