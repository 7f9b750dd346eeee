# FAIL bit nets
s/^\( *- [^ ]* \)( u_regs\.g_revision\\\[4\\\]\.u_bit\.u_high H )/\1/
s/( u_regs\.g_revision\\\[4\\\]\.u_bit\.u_low L )/& ( u_regs.g_revision\\[4\\].u_bit.u_high H )/
