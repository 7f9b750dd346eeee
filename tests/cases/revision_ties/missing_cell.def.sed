# FAIL pairs present
s/u_regs\.g_revision\\\[11\\\]\.u_bit\.u_low/u_regs.g_revision\\[11\\].u_bit.u_tie/g
