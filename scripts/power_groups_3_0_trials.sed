# Register group table of the release 3.0 trials T0 to T3, laid out before the snapshot's row write
# gates: the row write register loads on its enable alone, with no gate.
s/^\(snapshot row write register,snapshot,clk,[^,]*\),9,rst | capture_accept | window_write_load,[^,]*,saving_load_enable_mw,$/\1,1,capture_accept | window_write_load,,,/
