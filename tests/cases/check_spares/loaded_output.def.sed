# FAIL unloaded outputs
s/^\( *- scan_en ( PIN scan_en )\)/\1 ( spare_i08_nor2_0 Y )/
