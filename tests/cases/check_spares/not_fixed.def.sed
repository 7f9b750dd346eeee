# FAIL spares fixed
/^ *- spare_i12_inv_0 /s/+ FIXED/+ PLACED/
