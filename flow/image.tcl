set_thread_count $::env(THREADS)

# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PLACED LAYOUT
# Supply nets are hidden, since the straps would cover the cells
save_image -resolution $::env(RESOLUTION) -display_option {Layers/Metal1 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
