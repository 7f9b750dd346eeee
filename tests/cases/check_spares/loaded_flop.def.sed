# FAIL unloaded outputs
s/( spare_i09_nand2_0 A )//
s/( spare_i09_flop_0 QN )/& ( spare_i09_nand2_0 A )/
