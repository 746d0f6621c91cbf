include = "signoff/fw_top.limits.toml"
design = "designs/fw_top.json"

# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# PORTS
# While shifting, the header and verdict ports keep their functional budgets
[[timing.port]]
name = "hdr*"
modes = ["shift"]
input_ns = [0.0, 3.46]
output_ns = [0.0, 3.08]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vrd*"
modes = ["shift"]
output_ns = [0.0, 3.08]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports get 40% of the mode's period; the clock and reset take the block's driver
[[timing.port]]
name = "scan*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is the block's asynchronous reset, synchronised in fw_reset_sync"

