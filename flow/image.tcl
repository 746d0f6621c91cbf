set_thread_count $::env(THREADS)

# LAYOUT
source flow/read_lefs.tcl
read_def $::env(DEF)

# PICTURE
# Supply nets are hidden, since the straps would cover the cells
save_image -resolution $::env(RESOLUTION) -display_option {Layers/Metal1 false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
