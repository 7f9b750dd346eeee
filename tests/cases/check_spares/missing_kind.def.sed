# FAIL island contents
s/spare_i05_xor2_0/spare_i05_xor3_0/g
