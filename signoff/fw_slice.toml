include = ["signoff/fw_slice.limits.toml", "signoff/fw_slice.common.toml"]
design = "designs/fw_slice.json"

# LAYOUT
[files]
synth = "build/fw_slice/1_synth.v"
def = "build/fw_slice/8_final.def"
gds = "build/fw_slice/8_final.gds"

# RELEASE 1.3 GOALS
# The setup bar keeps margin for the four positions at the top
[[goal]]
figure = "setup_slack_ns"
min = 0.50
