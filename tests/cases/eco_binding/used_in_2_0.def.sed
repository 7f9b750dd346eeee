# FAIL spares free in 2.0
s/( \(spare_i[0-9]*\)_tie_0 L )/& ( \1_or2_0 Y )/
