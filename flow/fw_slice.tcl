# FLOORPLAN
# Outline from the first synthesis, at 62% of the area open to cells (Implementation flow, section
# Slice outline)
set die_width 1405.44
set die_height 691.74
set core_margin_x 2.88
set core_margin_y 3.78
set macro_halo 10.0
set pin_access_depth 15.0
set pin_access_density 50

# POWER GRID
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_width 2.0
set macro_strap_pitch 10.0

# SCAN
# Four rows of cells per turn of a chain
set scan_chains 4
set scan_row_height 15.12

# PLACEMENT
set routing_layers Metal2-Metal5
set place_density 0.70
set setup_margin 0.0
set port_buffers 1
# Inputs whose port buffer repair may not take out
set kept_port_buffers {rst_n}
set direct_nets {}
set buffered_ports {}
set block_pin_buffers {}
set closed_groups {}
# Fenced groups whose nets to loads farther than crossing_reach um get a buffer at the driver
set crossing_groups {}
set crossing_reach 150.0
set crossing_buffer sg13g2_buf_8
# The slice takes its reset as data, so it has no reset tree of its own
set reset_root {}
set reset_fanout 8
set reset_buffers {}
set reset_root_buffer {}
# Synchroniser flops placed at the reset port
set port_registers {}
set read_macros {}

# SPARE CELLS
# Groups of spare gates for metal-only fixes: the regions that get them, the first grid pitch, the share
# of each region's cells at placement, and each group's cells. The spares are named
# spare_REGION_NN_KIND_K, and a region that names no fenced group is the open area outside them all.
set spare_regions {core}
set spare_pitch 200.0
# The share allows for the tree and repair cells that come after placement: at 1.1% the gated slice's
# final layout kept 203 unused spares against the 212 that 1% of its final cells asks (run ci-trial-13)
set spare_share 0.0125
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
# The outline snaps to rows and sites, and the synthesized area moves a little between runs. Two
# points either way still tell a wrong outline from that noise.
set target_utilisation 0.62
set utilisation_tolerance 0.02
set macro_orientations {*u_vec_hi* R0 *u_vec_lo* MX *u_act* R0}
set pin_sides {{hdr_* west} {* east}}
set least_clock_gates 1

# CLOCK TREE
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 6
set clock_cluster_diameter 60.0
set clock_max_skew 0.2
# Clock pins that get a tap of their own after the tree is built, and how much earlier than the flops
set detached_clock_pins {RM_IHPSG13_1P_* A_CLK 0.1}
# Each tap's cell, how far from it its feed may be in um, how early it may land in ns and how many
# feeds it tries
set clock_tap_cell sg13g2_buf_4
set clock_tap_reach 250.0
set clock_tap_window 0.15
set clock_tap_trials 6
set block_insertion {}
set hold_margin 0.1
# Delay cells for macro inputs that miss hold after the tree, shortest first, and the setup slack
# that a pin needs to take one
set macro_hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set macro_hold_setup_room 1.0

# ROUTING
# Capacity taken off each layer in global routing, as layer and share
set route_adjustments {}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set routed_hold_margin 0.05
# Setup slack and slew and capacitance margins in percent kept in hand from global routing on
set routed_setup_margin 0.2
# Setup and hold slack that the ECO stage keeps in hand on each corner's own wires
set eco_setup_margin 0.05
set eco_hold_margin 0.03
# Percent of area that 1% of the period is worth in the ECO
set eco_area_per_period 30
# Most rounds of the ECO stage
set eco_rounds 3
set routed_electrical_margin 20
# Tie nets kept through repair on extracted wires
set keep_tie_nets 0

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
