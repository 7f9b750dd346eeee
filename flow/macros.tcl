source flow/setup.tcl
read_db $::env(PNR_BUILD)/2_floorplan.odb
source $::env(PNR_BUILD)/plan.tcl

if {[file exists tools/hooks/macros.tcl]} {
    source tools/hooks/macros.tcl
}

# MACRO ROW
# Macro q, which holds row bits 64q+63 to 64q, takes slot q from the west.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $macro_slots]} {
    error "macros: [llength $macros] instances of $macro_master for [llength $macro_slots] slots"
}

foreach name $macros slot $macro_slots {
    lassign $slot x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    puts "macros: $name at [$inst getLocation] [$inst getOrient]"
}

# ROWS AND TAPS
# Taps alternate between neighbouring rows, so each well has one every 25 um, inside the kit's 30 um.
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(PNR_BUILD)/3_macros.odb
