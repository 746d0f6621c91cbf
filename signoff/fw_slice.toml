include = "signoff/fw_slice.limits.toml"
design = "designs/fw_slice.json"

# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"
