eco_connect spare_way2_01_nand2_0 A u_way2/_0229_
eco_connect spare_way2_01_nand2_0 B u_way2/_0230_
eco_connect spare_way2_01_nand2_0 Y eco_test_y
eco_connect u_way2/_1840_ B eco_test_y
eco_connect u_way2/_1847_ B spare_way2_01_tiehi_net
eco_connect u_way2/_1846_ A2 u_way2/_0229_
