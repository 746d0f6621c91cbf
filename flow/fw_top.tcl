# FLOORPLAN
# Outline from the slice's and the macro column's sizes (Implementation flow, section Top floorplan)
set die_width 2414.92
set die_height 2896.96
set core_margin_x 2.88
set core_margin_y 3.78
set macro_halo 10.0
# The west margin holds a column of rows for the header ports' buffers, up to port_row_gap from the
# slices, and the spine gives up the width that it takes
set slice_x 14.0
set port_row_gap 1.0
set slice_margin 20.0
set slice_channel 30.0
set spine_width 176.0
set least_way_channel 90.0

# The queue boxes span the slices' east pins, and all open area is sized for 62%. The regions' own
# sizing aims at 64%, since whole rows, the read strips and the least channel widths add open area:
# with the gated RTL a sizing for 62% measured 59.8%.
set target_utilisation 0.62
set region_utilisation 0.64
set queue_height 420.0
set least_band_height 100.0
set read_strip_rows 3

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
# The first pair of TopMetal1 straps lands on the rows of the west margin, so each pair stands close
set strap_offset 1.62
set strap_spacing 1.8
set top_strap_width 5.0
set top_strap_pitch 75.6
set top_strap_offset 30.0
set macro_strap_width 2.0
set macro_strap_pitch 10.0

# SCAN
# Four rows of cells per turn of a chain
set scan_chains 4
set scan_row_height 15.12

# SLICE INPUT BUDGETS
# In ns from the top's launching register's clock pin, each the port budget less 0.25 ns for that
# clock against the slices' mean arrival (Partition budgets). Flat timing judges the budgets themselves.
set slice_input_budgets {{cfg_wr_* 3.6} {cfg_allow 3.6} {rst_n 4.35}}

# PLACEMENT
set routing_layers Metal2-TopMetal1
# Repair against neighbours' noise is off, since no limit asks for it and it put about 2,500 buffers on
# nets of eight loads or fewer (run top-buffers-1)
set noise_repair 0
set place_density 0.70
set setup_margin 0.1
# Global placement weights nets by timing and adds no cells, synthesis's buffers go before it, and the
# scan enable gets a planned tree as the reset does
set placement_repairs 0
set synthesis_buffers_removed 1
set scan_enable_tree 1

# Every port that switches gets a buffer of its own beside its pin
set port_buffers 0
set kept_port_buffers {}
set direct_nets {}
set buffered_ports {hdr* vrd* scan_in* scan_out* rst_n}
# Gates between the slices' credit pins and their ports, kept beside the ports' buffers
set port_gates {^u_credit_gate[0-3]$}
set port_buffer_cell sg13g2_buf_4
# Block outputs that get a buffer beside their pin
set block_pin_buffers {u_slice*/scan_out*}
# Fenced groups whose nets to or from loads farther than crossing_reach um get a buffer at the driver
set crossing_groups way*
set crossing_reach 150.0
set crossing_buffer sg13g2_buf_8
# Nets whose far loads have more setup slack than this in ns before repair get no crossing buffer.
# A net left without one lost 0.95 ns from placement to the routed layout (run top-buffers-1), and
# 78 of 745 nets pass this bar (run top-buffers-3).
set crossing_slack 1.5
# Root of the asynchronous reset tree, the library's fanout limit, and the tree's buffers by the
# spread of the loads that each one drives in um
set reset_root {u_reset_sync.stage2}
set reset_fanout 8
set reset_buffers {150 sg13g2_buf_4 600 sg13g2_buf_8 100000 sg13g2_buf_16}
set reset_root_buffer sg13g2_buf_16
# Registers placed at their ports, by patterns of database names, which escape brackets
set port_registers {
  rst_n {u_reset_sync.stage*}
}
set read_macros {*u_way*_* *u_bucket*}
# Each fenced region's share of the scan enable and the reset gets this buffer
set group_feed_buffer sg13g2_buf_4

# A cell that placement or repair adds joins a fenced region this near, which takes in the tie cells
# at the macro pins across the halo and the first row
set group_reach 15.0
# Groups whose rows hold the port buffers alone
set closed_groups {port_rows}

# SPARE CELLS
# Groups of spare gates for metal-only fixes: the regions that get them, the first grid pitch, the share
# of each region's cells at placement, and each group's cells. The spares are named
# spare_REGION_NN_KIND_K, and a region that names no fenced group is the open area outside them all.
set spare_regions {way0 way1 way2 way3 queue0 queue1 queue2 queue3 band}
set spare_pitch 200.0
set spare_share 0.011
set spare_cells {sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_a21oi_2 1 sg13g2_o21ai_1 1 sg13g2_mux2_2 1
  sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1}
set spare_flop sg13g2_sdfrbpq_1
# Longest distance from a register to the nearest spare flop, allowing for the pitch, the flop's place
# in its group and legalisation
set spare_reach 225.0
# A register farther than spare_cover from every group's point after the grid gets a group of its own
# at the nearest free point of a grid of spare_fine_pitch, so that it lies within the reach
set spare_cover 205.0
set spare_fine_pitch 10.0

# CHECKS
set utilisation_tolerance 0.02
set macro_orientations {*u_slice* R0 *_key* R0 *_state* MX *u_bucket* R0}
set pin_sides {{hdr0_* west 2185 2877} {hdr1_* west 1463 2155} {hdr2_* west 741 1434} {hdr3_* west 20 712} {vrd* east 989 1707} {clk east} {rst_n east} {* south}}
set least_clock_gates 0

# CLOCK TREE
# Clock nets stay off TopMetal1: double-spaced wires found no room between its straps, and the global
# route took the trunks round on Metal2 to Metal5 instead, up to 0.9 ns later than the tree had
# priced them (run clock-rule-1)
set clock_routing_layers Metal2-Metal5
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 6
set clock_cluster_diameter 60.0
set clock_max_skew 0.2
# Clock pins that get a tap of their own after the tree is built, and how much earlier than the
# flops. The SRAMs lead by 0.35 ns at the slow corner, which gives their reads that much more time and
# takes about 0.17 ns off the hold that their inputs need at the fast corner (run top-route-4), within
# the 0.7 ns of skew.
set detached_clock_pins {RM_IHPSG13_1P_* A_CLK 0.35}
# Each tap's cell, how far from it its feed may be in um, how early it may land in ns (about one
# level of the tree) and how many feeds it tries
set clock_tap_cell sg13g2_buf_4
set clock_tap_reach 450.0
set clock_tap_window 0.15
set clock_tap_trials 10
# Cells that a leaf driving a slice's clock pin alone may take in the ECO stage, the earliest at the
# pin kept, and the least gain at the pin (ns) for which a leaf leaves its as-built cell. An earlier
# pin takes the same time off the slice's early output margin: a gain of 0.008 ns cost u_slice2's
# req_valid its last 0.005 ns of it (run top-reset-3), where the step is there for gaps of 0.04 ns
# and more (run top-leaves-1)
set block_clock_leaf_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set block_clock_leaf_gain 0.02
set hold_margin 0.1
# The tree stage mends only the ends that miss hold; the SRAMs' data inputs keep the margin by their
# own delay cells
set tree_hold_missed_only 1
# Delay cells for macro inputs that miss hold after the tree, shortest first, and the setup slack
# that a pin needs to take one
set macro_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set macro_hold_setup_room 1.0
# Mean insertion of the slice's own tree at each corner (run slice-cts-1), added at its clock pins
# for the flat figures
set block_insertion {fw_slice {slow 1.289 fast 0.592}}

# ROUTING
# Capacity taken off each layer in global routing, as layer and share
set route_adjustments {}
set antenna_cell sg13g2_antennanp
# Static trees on a rule of their own: the ports and the reset bypass where they start, and the cells
# that they pass through. The slices' reset from slice_rst_q is not among them (run static-rule-2).
set static_rule_name static_double_space
set static_rule_ports {rst_n scan_en test_mode}
set static_rule_drivers {^u_reset_sync\.u_bypass$}
set static_rule_masters {^sg13g2_(buf|inv|mux2)_}
set static_rule_blocks {^fw_slice$}
# The slices' inputs away from the west edge, whose header inputs come from port buffers beside them,
# get a diode this far outside the block
set block_diode_masters fw_slice
set block_diode_skip_side west
set block_diode_offset 12.0
set antenna_margin 10
# Blocks whose inputs count their gate area on every layer in the ECO stage's antenna rounds, as
# sign-off's check reads their abstract
set antenna_block_masters {fw_slice}
set routed_hold_margin 0.05
# Repair on global routes mends only the ends that miss hold
set routed_hold_missed_only 1
# Setup slack and slew and capacitance margins in percent kept in hand from global routing on
set routed_setup_margin 0.4
# Setup and hold slack that the route and ECO stages keep in hand on each corner's own wires. The route
# stage stops once a margin is met, and at 0.1 ns setup it stopped at +0.115 ns (run top-buffers-1).
set eco_setup_margin 0.2
set eco_hold_margin 0.03
# Percent of area that 1% of the period is worth in the ECO, where the core has 40% free (run top-eco-1)
set eco_area_per_period 30
# Most rounds of the ECO stage
set eco_rounds 3
# Rounds and margins against the crosstalk bound, after the ECO's own
set crosstalk_passes 5
set crosstalk_rounds 3
set crosstalk_area_per_period 100
set crosstalk_rule_name signal_double_space
set crosstalk_victim_length 30.0
# Logic cells on those paths move to the median of their nets' pins where that gains this much wire
# (um). At 20 um the passes moved 95 cells and then 32 more, nearly all back where they stood once
# legalised, and the second pass began 1.4 ns further off (run top-reset-2).
set crosstalk_pull_gain 100.0
set crosstalk_setup_margin 0.05
set crosstalk_hold_margin 0.01
# Top outputs that the slices drive, each with its output delay in the SDC (sdc/fw_top.sdc, sections
# Headers and Scan chains), and the slices' loss under the bound added to them in the crosstalk passes.
# The loss is at least 0.25 ns on u_slice0's scan output (run crosstalk-2); 0.35 ns is held.
set crosstalk_slice_outputs [list {scan_out[*]} [expr {0.4 * 7.69}] {hdr*_credit} 3.08]
set crosstalk_slice_allowance 0.35
set routed_electrical_margin 20
# Tie nets kept through repair on extracted wires
set keep_tie_nets 1

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
