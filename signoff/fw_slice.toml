include = ["signoff/fw_slice.limits.toml", "signoff/fw_slice.common.toml"]
design = "designs/fw_slice.json"

# LAYOUT
[files]
synth = "build/fw_slice/1_synth.v"
def = "build/fw_slice/8_final.def"
gds = "build/fw_slice/8_final.gds"
