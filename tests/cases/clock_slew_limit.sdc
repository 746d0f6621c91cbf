source sdc/fw_top.sdc

# No clock tree of this design meets 50 ps at its SRAM clock pins
set_max_transition -clock_path 0.05 [get_clocks clk]
