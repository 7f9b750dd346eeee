# FAIL tied inputs
s/( spare_i07_nand2_0 A )//
