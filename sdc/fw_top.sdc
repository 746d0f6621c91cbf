source /opt/signoff/sdc.tcl

# MODE
# MODE is func (default), shift or capture, set by the flow and by each sign-off mode
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
if {$mode ni {func shift capture}} { error "unknown mode $mode" }
set shifting [expr {$mode eq "shift"}]
set testing [expr {$mode ne "func"}]

# CLOCK
set period [expr {$shifting ? 20.0 : 7.69}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.23 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# TEST
# Scan enable is high only while shifting, and test mode in shift and capture
set_case_analysis $shifting [get_ports scan_en]
set_case_analysis $testing [get_ports test_mode]

# DRIVERS AND LOADS
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# HEADERS, WEST
set header_in [get_ports -filter {direction == input} hdr*]
set_input_delay {*}$outside -max 3.46 $header_in
set_input_delay {*}$outside -min 0.0 $header_in
set_output_delay {*}$outside -max 3.08 [get_ports hdr*_credit]
set_output_delay {*}$outside -min 0.0 [get_ports hdr*_credit]

# VERDICTS, EAST
set_output_delay {*}$outside -max 3.08 [get_ports vrd*]
set_output_delay {*}$outside -min 0.0 [get_ports vrd*]

# RESET
# rst_n is asynchronous and enters fw_reset_sync, whose first two flops take it on their clear pins. Its
# arrival is bounded instead of timed against clk, and the removal check is left to the synchroniser.
# The delay counts from the clock's source, not from the tree, so the bound holds the port's wire alone.
# In capture the synchroniser is bypassed, and the tester changes rst_n only from 0.5 to 1.5 ns after the
# mean clock arrival, so recovery and removal are timed from the pin. The synchroniser's own flops set
# the window's start, and the clock gates' enable terms, clocked early, its end (run capture-1).
if {$mode eq "capture"} {
  set_input_delay {*}$outside -max 1.5 [get_ports rst_n]
  set_input_delay {*}$outside -min 0.5 [get_ports rst_n]
} else {
  set_input_delay -clock clk 0.0 [get_ports rst_n]
  set_max_delay -ignore_clock_latency 7.0 -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
}

# SCAN CHAINS
set scan_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_in
set_input_delay {*}$outside -min 0.0 $scan_in
set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
