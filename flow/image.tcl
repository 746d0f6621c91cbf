set_thread_count $::env(THREADS)

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PLACED LAYOUT
save_image -resolution $::env(RESOLUTION) -display_option {Layers/Metal1 false} $::env(IMAGE)

# CONGESTION
if {[info exists ::env(CONGESTION_IMAGE)]} {
  set_routing_layers -signal $::env(ROUTING_LAYERS)
  # The map needs only the router's first passes; a crowded top takes over ten minutes in full
  global_route -allow_congestion -congestion_iterations 5 -congestion_report_file $::env(CONGESTION_REPORT)
  gui::set_heatmap Routing rebuild
  save_image -resolution $::env(RESOLUTION) \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {Layers/* false} \
    $::env(CONGESTION_IMAGE)
}
