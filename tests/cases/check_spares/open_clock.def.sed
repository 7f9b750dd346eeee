# FAIL flops on the clock tree
s/( spare_i06_flop_0 CLK )//
