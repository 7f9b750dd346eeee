# FAIL clear-corner blockages
s/^\( *- LAYER M6 RECT ( \)[0-9]* [0-9]* )/\1148500 83430 )/
