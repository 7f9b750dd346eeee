# FAIL spare instances
/^read_data_0_next,/s/,spare_i[0-9]*_or2_0,/,_049588_,/
