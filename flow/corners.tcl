set_thread_count 8

# LIBRARIES
# From the clock tree on, setup is repaired at the slow corner and hold at the fast one in one session.
# The macro has a typical view only, which serves both corners.
define_corners slow fast
foreach lib $::env(PNR_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(PNR_FAST_LIBS) {
    read_liberty -corner fast $lib
}
