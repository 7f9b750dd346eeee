# FAIL flops on the chains
s/( spare_i10_flop_0 SE )//
s/( spare_i10_tie_0 L )/& ( spare_i10_flop_0 SE )/
