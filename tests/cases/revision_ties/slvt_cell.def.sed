# FAIL cell kinds
/^ *- u_regs\.g_revision\\\[14\\\]\.u_bit\.u_low /s/TIELOx1_ASAP7_75t_R/TIELOx1_ASAP7_75t_SL/
