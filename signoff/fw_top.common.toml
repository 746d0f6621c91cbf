# SRAMS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flops become scan flops after the floorplan and are stitched by location after global placement. The RTL ties the top's scan_out bits low."

# REGISTERS THAT SYNTHESIS REWROTE
# The netlist before scan already fails sign-off's comparison on these flops and on
# u_flow_update.d_initiator, which reads them, so the cause lies in synthesis and not in the layout.
# The synthesis settings that were tried are listed in the Tools notes, section Registers.
[[retimed]]
registers = ["u_stash.slot_initiator*"]
reason = "synthesis rebuilt the next-state logic of the stash's initiator bits, keeping the eight flops under their own names and polarity, and sign-off finds it unlike the RTL's from some matching start states. No synthesis setting that was tried keeps it as written at the same size, and the stage inside synthesis that rebuilt it was not found. The final netlist is proved equal to the RTL from reset by make equiv."

# MODES
[[mode]]
name = "func"
sdc = ["sdc/fw_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/fw_top.sdc"]
vars = { MODE = "shift" }

# At-speed capture: launch and capture at the functional period, with test mode's reset bypass
[[mode]]
name = "capture"
sdc = ["sdc/fw_top.sdc"]
vars = { MODE = "capture" }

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

# Scan ports get 40% of the mode's period, and the clock and reset take the block's driver
[[timing.port]]
name = "scan*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 20

# In capture the reset bypasses the synchroniser and is clocked by the tester's window
[[timing.port]]
name = "rst_n"
modes = ["capture"]
input_ns = [0.5, 1.5]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
input_pct = [0, 40]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# RESET
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "rst_n is the block's asynchronous reset. It clears both flops of fw_reset_sync, which release it two edges after it rises."

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "fw_req_tx"
text = ["req_action <= from_store ? head_action : result_action;",
        "req_rule <= from_store ? head_rule : result_rule;",
        "req_rule_hit <= from_store ? head_hit : result_hit;"]
reason = "The store path needs a finished request to wait for a request credit. In fw_top the arbiter takes every slice's queue head within four slots and a slice finishes at most one rule result in 8 cycles, even with protocol errors on its header pins, so a credit is always free when a result comes and the queue is empty at every send. tests/cases/cov_request_store.sby proves this for each slice position, after a reset of at least four cycles (the specification's shortest) and while the top and the slice are both out of reset, and its stall task fails once the arbiter may pause. In the two edges between the top's reset and the slices', which fw_top takes at a clock edge, the arbiter is held and a result may wait in the store; the slice's reset then clears it, and the top's receive queue, in reset, has dropped the request."
