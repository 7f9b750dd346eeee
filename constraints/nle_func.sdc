# SCAN ENABLE
# Functional mode holds every scan flop on its data input and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]
