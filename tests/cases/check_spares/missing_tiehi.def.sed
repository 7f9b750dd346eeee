# FAIL island contents
s/spare_i14_tiehi_0/removed_i14_tiehi_0/g
