# The slices' inputs that the top drives get their port budgets as bounds on the top's data paths, which
# the slices' timing views alone leave about 2 ns looser, so that repair sees them
foreach entry $slice_input_budgets {
  lassign $entry pattern budget
  set_max_delay -ignore_clock_latency $budget -to [get_pins u_slice*/$pattern]
}
