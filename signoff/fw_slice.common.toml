# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The slice is tested inside the top's bench, whose table and bucket macros need their models
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops become scan flops after the floorplan and are stitched by location after global placement. The RTL ties scan_out low."

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cfg_wr_addr[9]"]
reason = "No target of the slice's config address map uses bit 9 (Abovyan-FW interface, section Config frames)."

# MODES
[[mode]]
name = "func"
sdc = ["sdc/fw_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/fw_slice.sdc"]
vars = { MODE = "shift" }

# At-speed capture: launch and capture at the functional period, with test mode's reset bypass
[[mode]]
name = "capture"
sdc = ["sdc/fw_slice.sdc"]
vars = { MODE = "capture" }

# PARTITION BUDGETS
# The header inputs may arrive 0.1 ns early, since flat timing found them 2 to 5 ps ahead of the
# slices' flops at the fast corner (run top-route-6). They take the block's budget plus 0.34 ns for
# the top's port buffer, its wire and its reference flop, which flat timing found up to 0.24 ns over
# the block's 3.46 ns (run flat-timing-4). The credit register drives the top's credit port through
# the top's port buffer beside the pin, so the credit output takes the block's 3.08 ns plus 0.32 ns
# for that buffer and its wire. The east ports are registered on both sides of the boundary, so the
# period is split evenly there. Scan ports get 55% of the mode's period, since the top keeps 40% for
# its own ports and its wires to the slices' scan pins cross the die.
[[timing.port]]
name = "hdr*"
input_ns = [-0.1, 3.8]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
input_pct = [0, 55]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
input_ns = [0.0, 3.85]
output_ns = [0.0, 3.85]
driver = "sg13g2_buf_4"
load_ff = 20

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "fw_req_tx"
text = ["req_action <= from_store ? head_action : result_action;",
        "req_rule <= from_store ? head_rule : result_rule;",
        "req_rule_hit <= from_store ? head_hit : result_hit;"]
reason = "The store path needs a finished request to wait for a request credit. In fw_top the arbiter takes every slice's queue head within four slots and a slice finishes at most one rule result in 8 cycles, even with protocol errors on its header pins, so a credit is always free when a result comes and the queue is empty at every send. tests/cases/cov_request_store.sby proves this for each slice position, after a reset of at least four cycles (the specification's shortest) and while the top and the slice are both out of reset, and its stall task fails once the arbiter may pause. In the two edges between the top's reset and the slices', which fw_top takes at a clock edge, the arbiter is held and a result may wait in the store; the slice's reset then clears it, and the top's receive queue, in reset, has dropped the request. The slice is tested only inside fw_top, through the top's bench."
