# Written by eco/find_edits.py from the release 1.1 final netlist of fw_top
# WAY 0, MEMORY ROW
# u_way0/_1846_ (sg13g2_nand2_2) starts the long select. Its input B moves from not state[0] to not (state[0] and state[2]), from nand2 spare spare_way0_01_nand2_1 (33 um away).
eco_connect {spare_way0_01_nand2_1} A {u_way0/state_word_q[11]}
eco_connect {spare_way0_01_nand2_1} B {u_way0/state_word_q[13]}
eco_connect {spare_way0_01_nand2_1} Y {eco_spare_way0_01_nand2_1_Y}
eco_connect {u_way0/_1846_} B {eco_spare_way0_01_nand2_1_Y}

# WAY 0, NEWER WRITE
# u_way0/_1672_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_way0_00_mux2_0 (175 um away).
eco_connect {spare_way0_00_mux2_0} S {net4032}
eco_connect {spare_way0_00_mux2_0} A1 {net4037}
eco_connect {spare_way0_00_mux2_0} X {eco_spare_way0_00_mux2_0_X}
eco_connect {u_way0/_1672_} A_N {eco_spare_way0_00_mux2_0_X}

# WAY 0, OLDER WRITE
# u_way0/_1761_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_way0_01_mux2_0 (8 um away).
eco_connect {spare_way0_01_mux2_0} S {u_way0/older_entry[11]}
eco_connect {spare_way0_01_mux2_0} A1 {u_way0/older_entry[13]}
eco_connect {spare_way0_01_mux2_0} X {eco_spare_way0_01_mux2_0_X}
eco_connect {u_way0/_1761_} A_N {eco_spare_way0_01_mux2_0_X}

# WAY 1, MEMORY ROW
# u_way1/remap15579 (sg13g2_nand2_1) starts the long select. Its input B moves from not state[0] to not (state[0] and state[2]), from nand2 spare spare_way1_01_nand2_0 (43 um away).
eco_connect {spare_way1_01_nand2_0} A {u_way1/state_word_q[11]}
eco_connect {spare_way1_01_nand2_0} B {u_way1/state_word_q[13]}
eco_connect {spare_way1_01_nand2_0} Y {eco_spare_way1_01_nand2_0_Y}
eco_connect {u_way1/remap15579} B {eco_spare_way1_01_nand2_0_Y}

# WAY 1, NEWER WRITE
# u_way1/_1722_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_way1_00_mux2_0 (161 um away).
eco_connect {spare_way1_00_mux2_0} S {net4047}
eco_connect {spare_way1_00_mux2_0} A1 {net10779}
eco_connect {spare_way1_00_mux2_0} X {eco_spare_way1_00_mux2_0_X}
eco_connect {u_way1/_1722_} A_N {eco_spare_way1_00_mux2_0_X}

# WAY 1, OLDER WRITE
# u_way1/_1879_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_way1_01_mux2_0 (33 um away).
eco_connect {spare_way1_01_mux2_0} S {u_way1/older_entry[11]}
eco_connect {spare_way1_01_mux2_0} A1 {u_way1/older_entry[13]}
eco_connect {spare_way1_01_mux2_0} X {eco_spare_way1_01_mux2_0_X}
eco_connect {u_way1/_1879_} A_N {eco_spare_way1_01_mux2_0_X}

# WAY 2, MEMORY ROW
# u_way2/_1643_ (sg13g2_nand2_1) starts the long select. Its input B moves from not state[0] to not (state[0] and state[2]), from nand2 spare spare_way2_01_nand2_0 (65 um away).
eco_connect {spare_way2_01_nand2_0} A {u_way2/state_word_q[11]}
eco_connect {spare_way2_01_nand2_0} B {u_way2/state_word_q[13]}
eco_connect {spare_way2_01_nand2_0} Y {eco_spare_way2_01_nand2_0_Y}
eco_connect {u_way2/_1643_} B {eco_spare_way2_01_nand2_0_Y}

# WAY 2, NEWER WRITE
# u_way2/_1900_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_way2_00_mux2_0 (111 um away).
eco_connect {spare_way2_00_mux2_0} S {net4065}
eco_connect {spare_way2_00_mux2_0} A1 {u_way2/newer_entry[13]}
eco_connect {spare_way2_00_mux2_0} X {eco_spare_way2_00_mux2_0_X}
eco_connect {u_way2/_1900_} A_N {eco_spare_way2_00_mux2_0_X}

# WAY 2, OLDER WRITE
# u_way2/_1818_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_way2_01_mux2_0 (78 um away).
eco_connect {spare_way2_01_mux2_0} S {u_way2/older_entry[11]}
eco_connect {spare_way2_01_mux2_0} A1 {u_way2/older_entry[13]}
eco_connect {spare_way2_01_mux2_0} X {eco_spare_way2_01_mux2_0_X}
eco_connect {u_way2/_1818_} A_N {eco_spare_way2_01_mux2_0_X}

# WAY 3, MEMORY ROW
# u_way3/_1946_ (sg13g2_nand2_1) starts the long select. Its input B moves from not state[0] to not (state[0] and state[2]), from nand2 spare spare_way3_01_nand2_0 (56 um away).
eco_connect {spare_way3_01_nand2_0} A {u_way3/state_word_q[11]}
eco_connect {spare_way3_01_nand2_0} B {u_way3/state_word_q[13]}
eco_connect {spare_way3_01_nand2_0} Y {eco_spare_way3_01_nand2_0_Y}
eco_connect {u_way3/_1946_} B {eco_spare_way3_01_nand2_0_Y}

# WAY 3, NEWER WRITE
# u_way3/_1833_ (sg13g2_nand2_1) starts the long select. Its input A moves from not state[0] to not (state[0] and state[2]), from nand2 spare spare_way3_01_nand2_1 (54 um away).
eco_connect {spare_way3_01_nand2_1} A {u_way3/newer_entry[11]}
eco_connect {spare_way3_01_nand2_1} B {u_way3/newer_entry[13]}
eco_connect {spare_way3_01_nand2_1} Y {eco_spare_way3_01_nand2_1_Y}
eco_connect {u_way3/_1833_} A {eco_spare_way3_01_nand2_1_Y}

# WAY 3, OLDER WRITE
# u_way3/_1935_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_way3_01_mux2_0 (63 um away).
eco_connect {spare_way3_01_mux2_0} S {u_way3/older_entry[11]}
eco_connect {spare_way3_01_mux2_0} A1 {u_way3/older_entry[13]}
eco_connect {spare_way3_01_mux2_0} X {eco_spare_way3_01_mux2_0_X}
eco_connect {u_way3/_1935_} A_N {eco_spare_way3_01_mux2_0_X}

# STASH SLOT 0
# _20700_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_band_09_mux2_0 (73 um away).
eco_connect {spare_band_09_mux2_0} S {u_stash.slot_state[0][0]}
eco_connect {spare_band_09_mux2_0} A1 {u_stash.slot_state[0][2]}
eco_connect {spare_band_09_mux2_0} X {eco_spare_band_09_mux2_0_X}
eco_connect {_20700_} A_N {eco_spare_band_09_mux2_0_X}

# STASH SLOT 1
# _20793_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_band_13_mux2_0 (86 um away).
eco_connect {spare_band_13_mux2_0} S {u_stash.slot_state[1][0]}
eco_connect {spare_band_13_mux2_0} A1 {u_stash.slot_state[1][2]}
eco_connect {spare_band_13_mux2_0} X {eco_spare_band_13_mux2_0_X}
eco_connect {_20793_} A_N {eco_spare_band_13_mux2_0_X}

# STASH SLOT 2
# _20619_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_band_14_mux2_0 (116 um away).
eco_connect {spare_band_14_mux2_0} S {u_stash.slot_state[2][0]}
eco_connect {spare_band_14_mux2_0} A1 {u_stash.slot_state[2][2]}
eco_connect {spare_band_14_mux2_0} X {eco_spare_band_14_mux2_0_X}
eco_connect {_20619_} A_N {eco_spare_band_14_mux2_0_X}

# STASH SLOT 3
# _20525_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_band_10_mux2_0 (69 um away).
eco_connect {spare_band_10_mux2_0} S {u_stash.slot_state[3][0]}
eco_connect {spare_band_10_mux2_0} A1 {u_stash.slot_state[3][2]}
eco_connect {spare_band_10_mux2_0} X {eco_spare_band_10_mux2_0_X}
eco_connect {_20525_} A_N {eco_spare_band_10_mux2_0_X}

# STASH SLOT 4
# _20930_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_band_05_mux2_0 (190 um away).
eco_connect {spare_band_05_mux2_0} S {u_stash.slot_state[4][0]}
eco_connect {spare_band_05_mux2_0} A1 {u_stash.slot_state[4][2]}
eco_connect {spare_band_05_mux2_0} X {eco_spare_band_05_mux2_0_X}
eco_connect {_20930_} A_N {eco_spare_band_05_mux2_0_X}

# STASH SLOT 5
# _20883_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_band_06_mux2_0 (189 um away).
eco_connect {spare_band_06_mux2_0} S {u_stash.slot_state[5][0]}
eco_connect {spare_band_06_mux2_0} A1 {u_stash.slot_state[5][2]}
eco_connect {spare_band_06_mux2_0} X {eco_spare_band_06_mux2_0_X}
eco_connect {_20883_} A_N {eco_spare_band_06_mux2_0_X}

# STASH SLOT 6
# _21112_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_band_11_mux2_0 (165 um away).
eco_connect {spare_band_11_mux2_0} S {u_stash.slot_state[6][0]}
eco_connect {spare_band_11_mux2_0} A1 {u_stash.slot_state[6][2]}
eco_connect {spare_band_11_mux2_0} X {eco_spare_band_11_mux2_0_X}
eco_connect {_21112_} A_N {eco_spare_band_11_mux2_0_X}

# STASH SLOT 7
# _21037_ (sg13g2_nand2b_1) starts the long select. Its input A_N moves from state[0] to state[0] and state[2], from mux2 spare spare_band_15_mux2_0 (180 um away).
eco_connect {spare_band_15_mux2_0} S {u_stash.slot_state[7][0]}
eco_connect {spare_band_15_mux2_0} A1 {u_stash.slot_state[7][2]}
eco_connect {spare_band_15_mux2_0} X {eco_spare_band_15_mux2_0_X}
eco_connect {_21037_} A_N {eco_spare_band_15_mux2_0_X}
