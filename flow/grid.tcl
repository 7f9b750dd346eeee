source flow/setup.tcl
read_db $::env(PNR_BUILD)/4_pins.odb
source $::env(PNR_BUILD)/plan.tcl

if {[file exists tools/hooks/grid.tcl]} {
    source tools/hooks/grid.tcl
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails reach the M9 straps through stacks of single cuts in minimum-width metal, so M3 to M7 lose
# few tracks. A stack cannot pass an M8 strap, so the M8 straps are narrow and run midway between two
# rails (every 0.27 um from the core's bottom edge). Only the M3 and M5 pieces of a stack sit on tracks:
# with M4, M6 or M7 on their own tracks as well, M5 and M6 join cuts on different tracks in shapes that
# are not rectangles, which the M3 to M7 rules forbid.
set m8_width 0.12
set m8_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {8.5 * 0.27}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7} \
    -ongrid {M3 M5}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The generated stacks down to the macros' M4 stripes set their cuts closer than the V6 spacing rule
# allows, so the cut pitch is given.
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.12

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_BUILD)/5_grid.odb
