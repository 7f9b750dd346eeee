# FAIL gates bound once
/^read_revision_load,/d
