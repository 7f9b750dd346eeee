# FAIL flops on the chains
/,spare_i11_flop_0$/d
