include = ["signoff/fw_top.limits.toml", "signoff/fw_top.common.toml"]
design = "designs/fw_top.json"

# SLICES
# The hardened slice enters by the views of its own placement, which -D slice=FOLDER points elsewhere
[vars]
slice = "build/fw_slice"

[[macro]]
name = "fw_slice"
lef = "$slice/views/fw_slice.lef"
gds = "$slice/8_final.gds"
lib = { slow = "$slice/views/fw_slice_slow.lib", typical = "$slice/views/fw_slice_typ.lib", fast = "$slice/views/fw_slice_fast.lib" }

# LAYOUT
[files]
synth = "build/fw_top/1_synth.v"
def = "build/fw_top/8_final.def"
gds = "build/fw_top/8_final.gds"

# RELEASE 1.3 GOALS
# Power is the assembled figure, each slice counted at its own run. The setup bar keeps margin for a
# later metal-only fix.
[[goal]]
figure = "power_mw"
max = 165.0

[[goal]]
figure = "setup_slack_ns"
min = 0.15
