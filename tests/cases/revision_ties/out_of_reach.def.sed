# FAIL reach
/^ *- u_regs\.g_revision\\\[12\\\]\.u_bit\.u_\(high\|low\) /s/( \([0-9]\)/( 1\1/
