# FAIL island contents
/^ *- spare_i13_nand2_0 /s/NAND2x1_ASAP7_75t_R/NAND2x1_ASAP7_75t_SL/
