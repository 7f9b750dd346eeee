source flow/setup.tcl
read_db $::env(HANDOFF_DATABASE)
source $::env(PNR_BUILD)/plan.tcl
set views $::env(HANDOFF_DIR)

# NETLIST
write_verilog $views/nle.v

# LAYOUT FOR EXTRACTION
# The parasitics and the hand-off constraints are made from this DEF in OpenROAD, which can't read the
# database.
write_def $::env(HANDOFF_DEF)

# ABSTRACT
source flow/abstract.tcl
write_block_abstract $views/nle.lef $clear_corners
