# FAIL reach
/^read_data_0_next,/s/,i[0-9]*,spare_i[0-9]*_or2_0,/,i36,spare_i36_or2_0,/
