kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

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

[[timing.port]]
name = "hdr*"
modes = ["func", "capture"]
input_ns = [0.0, 3.46]
output_ns = [0.0, 3.08]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "vrd*"
modes = ["func", "capture"]
output_ns = [0.0, 3.08]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_cycles_per_lookup"
max = 2.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max = 24

[[goal]]
figure = "die_area_um2"
max = 6996000

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.15
max = 1.25
