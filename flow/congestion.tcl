set previous 5_place
source flow/load.tcl

# GLOBAL ROUTE
# Read-only: the placed checkpoint stays as it is, and only the congestion report is kept
set_routing_layers -signal $routing_layers
global_route -allow_congestion -verbose -congestion_report_file $build/reports/5_place_congestion.rpt
