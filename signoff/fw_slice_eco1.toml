include = ["signoff/fw_slice.limits.toml", "signoff/fw_slice.common.toml"]
design = "designs/fw_slice_eco1.json"

# LAYOUT
# Release 1.2: the release 1.1 layout with its edits in the metal layers, and the patched RTL synthesized
# again for the equivalence check
[files]
synth = "build/eco1/fw_slice/1_synth.v"
def = "build/eco1/fw_slice/8_final.def"
gds = "build/eco1/fw_slice/8_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "build/fw_slice/8_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "Release 1.2 is a functional change in the wiring of the release 1.1 layout. One spare mux2 gates the config length register with the untagged flag, so only the wires of the nets whose pins change may differ. The signal wiring lies on Metal1 to Metal5, so the supply layers above stay as they are."

# The edit file changes the pins of four nets: the length test, the untagged flag, the spare group's
# tie and the spare's output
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
max = 4
