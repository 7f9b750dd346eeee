# FAIL pairs abutted
/^ *- u_regs\.g_revision\\\[5\\\]\.u_bit\.u_low /s/( \([0-9]*\)[0-9][0-9][0-9] /( \1999 /
