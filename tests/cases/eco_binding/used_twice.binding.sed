# FAIL spares used once
/^read_data_0_next,/h
/^read_data_9_next,/{
G
s/^\([^,]*,[^,]*,\)[^,]*,[^,]*,\([^\n]*\)\n[^,]*,[^,]*,\([^,]*,[^,]*\),.*/\1\3,\2/
}
