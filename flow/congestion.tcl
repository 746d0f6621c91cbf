set previous 5_place
source flow/load.tcl

# GLOBAL ROUTE
# The placed checkpoint is not written back, so only the congestion report is kept
set_routing_layers -signal $routing_layers
set report $build/reports/5_place_congestion.rpt
file delete $report
global_route -allow_congestion -verbose -congestion_report_file $report

# The router writes no report when no gcell is over capacity
if {![file exists $report]} {
  set out [open $report w]
  puts $out "no gcell over capacity"
  close $out
}
