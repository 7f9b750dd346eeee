# FAIL pairs fixed
/^ *- u_regs\.g_revision\\\[3\\\]\.u_bit\.u_high /s/+ FIXED/+ PLACED/
