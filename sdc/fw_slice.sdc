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
# Timing views are written without a driver on the ports, which the view would fold into every arc
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

set outside [at_mean_arrival clk]

# HEADER, WEST
# The block's 3.46 ns plus 0.34 ns for the top's port buffer, its wire and the top's reference flop
set header_in [get_ports {hdr_valid hdr_first hdr_data[*] hdr_len[*] hdr_port[*]}]
set_input_delay {*}$outside -max 3.8 $header_in
# The top's reference flop can lead the slice's by a few ps, so the headers may arrive that much early
set_input_delay {*}$outside -min -0.1 $header_in
# The block's 3.08 ns plus 0.32 ns for the top's port buffer and its wire to the port beside the pin
set_output_delay {*}$outside -max 3.4 [get_ports hdr_credit]
set_output_delay {*}$outside -min 0.0 [get_ports hdr_credit]

# REQUEST AND CONFIG, EAST
set east_in [get_ports {req_credit cfg_wr_valid cfg_wr_addr[*] cfg_wr_data[*] cfg_allow}]
set east_out [get_ports {req_valid req_kind[*] req_key[*] req_swapped req_tcp_flags[*] req_action[*] req_rule[*] req_rule_hit req_len[*]}]
set_input_delay {*}$outside -max 3.85 $east_in
set_input_delay {*}$outside -min 0.0 $east_in
set_output_delay {*}$outside -max 3.85 $east_out
set_output_delay {*}$outside -min 0.0 $east_out

# RESET
# The synchronised reset comes from the top's reset tree, which spans the die and reached the south
# slice 3.89 ns after the top's reference flop (run top-route-6), so it gets 4.6 ns
set_input_delay {*}$outside -max 4.6 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# SCAN CHAINS
# The top keeps 40% of the period for its own scan ports, and its wires across the die to the
# slices' scan pins took up to 1.6 ns more while shifting (run flat-timing-1), so the slice's
# chains get 55%
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
