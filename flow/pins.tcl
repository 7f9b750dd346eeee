source flow/setup.tcl
read_db $::env(PNR_BUILD)/3_macros.odb
source $::env(PNR_BUILD)/plan.tcl

if {[file exists tools/hooks/pins.tcl]} {
    source tools/hooks/pins.tcl
}

# PORT PINS
set block [ord::get_db_block]
foreach place $pin_places {
    lassign $place name layer x y
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "pins: ports without a place: [lrange $unplaced 0 19]"
}

write_db $::env(PNR_BUILD)/4_pins.odb
