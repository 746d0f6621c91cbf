source sdc/fw_top.sdc

# Three nanoseconds more setup uncertainty take three nanoseconds off every path, as a shorter
# period would
set_clock_uncertainty -setup 3.23 [get_clocks clk]
