source flow/setup.tcl
read_db $::env(PNR_BUILD)/5_grid.odb
source $::env(PNR_BUILD)/plan.tcl

if {[file exists tools/hooks/first_place.tcl]} {
    source tools/hooks/first_place.tcl
}

# FIRST PLACEMENT
# Spare islands and scan chains are both laid out from these places.
global_placement -density $place_density

write_db $::env(PNR_BUILD)/6_1_first_place.odb
