# COUPLING FACTORS
# Every read_spef of the flat loader becomes two reads, the late side's and the early side's, each
# with its own factor on the coupling capacitors, which the timer then counts as grounded
set late_factor $::env(LATE_FACTOR)
set early_factor $::env(EARLY_FACTOR)
rename read_spef read_spef_both_sides
proc read_spef {args} {
  read_spef_both_sides -max -coupling_reduction_factor $::late_factor {*}$args
  read_spef_both_sides -min -coupling_reduction_factor $::early_factor {*}$args
}
source flow/flat_load.tcl

set prefix $::env(XTALK_PREFIX)
set facts [open $prefix.facts.part w]
puts $facts "corner $corner"
puts $facts "mode $mode"
puts $facts "late_factor $late_factor"
puts $facts "early_factor $early_factor"
puts $facts "top_spef $::env(TOP_SPEF)"
puts $facts "slice_spef $::env(SLICE_SPEF)"
puts $facts "slices $slices"
puts $facts "unannotated $unannotated"

# WORST SLACK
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

# PATHS ON THE BAR'S SIDE
# Every endpoint's worst path within the window of the bar, the worst path of each group, the first
# path outside the window and the worst path into the slices
set side $::env(XTALK_SIDE)
set window $::env(XTALK_WINDOW)
report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window \
  -sort_by_slack -format json > $prefix.window.json
report_checks -path_delay $side -group_path_count 1 -sort_by_slack -format json > $prefix.worst.json
report_checks -path_delay $side -group_path_count 1 -slack_min $window -sort_by_slack -format json \
  > $prefix.margin.json

set slice_ends {}
foreach pin [all_registers -data_pins] {
  if {[pin_level [get_full_name $pin]] ne "top"} {
    lappend slice_ends $pin
  }
}
if {![llength $slice_ends]} {
  error "no register data pin found in the slices"
}
report_checks -path_delay $side -to $slice_ends -group_path_count 1 -sort_by_slack -format json \
  > $prefix.slice.json

puts $facts "side $side"
puts $facts "window $window"
puts $facts "slice_ends [llength $slice_ends]"
puts $facts "complete"
close $facts
file rename -force $prefix.facts.part $prefix.facts
