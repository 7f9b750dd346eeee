set_thread_count 8

# LIBRARIES
foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
}

# PLACEMENT
# Cells take about half the free rows; the rest is left for repair, the clock tree and hold buffers.
set place_density 0.60
