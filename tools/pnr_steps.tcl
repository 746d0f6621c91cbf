# EXTRACTION
proc extract_for_timing {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

# REPAIR
# repair_design -case_ports also buffers the nets of ports under case analysis
proc repair_design_with_case_ports {} {
  repair_design -case_ports
}

# Each round on extracted wires routes its changes again and is undone if it loses
proc repair_on_extracted_wires {setup_margin hold_margin rules design_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args "-ext_model_file $rules" -design_args $design_args
}

# Percent of area that one percent of the period is worth to repair
proc set_period_price {percent} {
  set_opt_config -area_per_period $percent
}

# ROUTING
# finish_route mends what detailed routing left, and check_wiring reports opens and dangling wires
proc finish_routing {} {
  finish_route
}

proc check_routed_wires {} {
  check_wiring
}

# Repair against the noise that neighbouring nets throw, which no limit of the block asks for, stops
proc disable_noise_repair {} {
  set_signoff_parts -noise_cures 0
}

# Hold repair that mends only the ends that miss, and pads no end that meets hold
proc repair_missed_hold {} {
  repair_timing -hold -hold_margin 0 -hold_missed_only
}

# Detailed routing for a metal-only change: antenna violations are cured with metal bridges alone, so
# that no diode joins the base layers (a stress edit at the top otherwise took three diodes)
proc detailed_route_metal_only {args} {
  detailed_route -bridge_antennas {*}$args
}
