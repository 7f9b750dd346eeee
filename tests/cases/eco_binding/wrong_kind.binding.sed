# FAIL spare kinds
/^read_data_0_next,/s/_or2_0,/_xor2_0,/
