kind = "block"
kit = "ihp-sg13g2"
cells = 54000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.23]

# Scan capture, test_mode 1 and scan_en 0: launch and capture at the functional period
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 7.69
uncertainty_ns = [0.05, 0.23]
optional = true

[[goal]]
figure = "die_area_um2"
max = 972200
