# Written by eco/find_edits.py from the release 1.1 final netlist of fw_slice
# CONFIG LENGTH TEST
# The D input of u_parser.config_len_q$_DFF_P_ becomes the length test and not tag0 (the D input of u_parser.at_q[0]$_DFF_P_), from mux2 spare spare_core_11_mux2_0 (107 um away).
eco_connect {spare_core_11_mux2_0} S {net7222}
eco_connect {spare_core_11_mux2_0} A1 {_13736_}
eco_connect {spare_core_11_mux2_0} X {eco_spare_core_11_mux2_0_X}
eco_connect {u_parser.config_len_q$_DFF_P_} D {eco_spare_core_11_mux2_0_X}
