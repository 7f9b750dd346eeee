# FAIL bit nets
s/( u_regs\.g_revision\\\[9\\\]\.u_bit\.u_high H )/( MOVED )/
s/( u_regs\.g_revision\\\[9\\\]\.u_bit\.u_low L )/( u_regs.g_revision\\[9\\].u_bit.u_high H )/
s/( MOVED )/( u_regs.g_revision\\[9\\].u_bit.u_low L )/
