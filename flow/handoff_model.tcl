source flow/setup.tcl
read_db $::env(HANDOFF_DATABASE)
set corner $::env(HANDOFF_CORNER)

# CONSTRAINTS AND PARASITICS
# This session has only one corner's Liberty loaded, or every view would get the slow corner's
# clock-to-output delays. Its constraints have no set_driving_cell, which would count the clock port's
# driver into every arc. The SPEF is read after them, because a load set after a SPEF is timed wrongly
# until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_DIR)/nle.spef

# SLACK AT THIS CORNER
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
write_timing_model -library_name nle_$corner -cell_name nle $::env(HANDOFF_DIR)/nle_$corner.lib
