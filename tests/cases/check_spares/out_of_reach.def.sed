# FAIL reach
s/spare_i32_/moved_i32_/g
