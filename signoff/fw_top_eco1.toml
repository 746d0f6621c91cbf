include = ["signoff/fw_top.limits.toml", "signoff/fw_top.common.toml"]
design = "designs/fw_top_eco1.json"

# SLICES
# The release 1.2 slice enters by the views of its own layout
[vars]
slice = "build/eco1/fw_slice"

[[macro]]
name = "fw_slice"
lef = "$slice/views/fw_slice.lef"
gds = "$slice/8_final.gds"
lib = { slow = "$slice/views/fw_slice_slow.lib", typical = "$slice/views/fw_slice_typ.lib", fast = "$slice/views/fw_slice_fast.lib" }

# LAYOUT
# Release 1.2: the release 1.1 layout with its edits in the metal layers, and the patched RTL synthesized
# again for the equivalence check
[files]
synth = "build/eco1/fw_top/1_synth.v"
def = "build/eco1/fw_top/8_final.def"
gds = "build/eco1/fw_top/8_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/fw_top/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
reason = "Release 1.2 is a functional change in the wiring of the release 1.1 layout. In each of the 20 timeout selects one input of the first gate moves onto a spare mux2 or NAND2, so only the wires of the nets whose pins change may differ. The signal wiring lies on Metal1 to TopMetal1, so the supply layer above stays as it is."

# The edit file changes the pins of 80 nets: in each select the state bits that feed the spare, the
# moved input's old net where it differs, the spare group's tie and the spare's output
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
