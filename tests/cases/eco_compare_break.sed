0,/+ PLACED ( [0-9]* [0-9]* )/s//+ PLACED ( 0 0 )/
0,/ sg13g2_inv_1 + /s// sg13g2_inv_2 + /
0,/+ ROUTED Metal2 ( \([0-9]*\)/s//+ ROUTED Metal2 ( 1\1/
