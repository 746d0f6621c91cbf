# Config frames honoured only untagged: a spare mux gates the length flop's data with the untagged flop's
# data (at_q[0] takes !tag0), so that a tagged frame fails the length test
eco_connect spare_core_04_mux2_0 S net7222
eco_connect spare_core_04_mux2_0 A1 _13736_
eco_connect spare_core_04_mux2_0 X eco_config_len
eco_connect {u_parser.config_len_q$_DFF_P_} D eco_config_len
