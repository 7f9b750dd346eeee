read_db $::env(PNR_BUILD)/7_place.odb
source $::env(PNR_BUILD)/plan.tcl
source flow/abstract.tcl

# Pins, outline and keep-out are fixed before placement, so this abstract shows them as the hand-off
# abstract of the routed layout will.
write_block_abstract $::env(PNR_BUILD)/7_place.lef $clear_corners
