# A function-neutral edit, to try the flow on the top: a spare NAND2 with one input tied high stands in
# for the inverter of way 2's state bit 12 at one of its loads
eco_connect spare_way2_00_nand2_0 A {u_way2/state_word_q[12]}
eco_connect spare_way2_00_nand2_0 B spare_way2_00_tiehi_net
eco_connect spare_way2_00_nand2_0 Y eco_state_12_n
eco_connect {u_way2/_1641_} B2 eco_state_12_n
