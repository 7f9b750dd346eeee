# FAIL reach
s/spare_i42_/moved_i42_/g
