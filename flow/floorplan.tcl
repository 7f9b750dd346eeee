source flow/setup.tcl
read_db $::env(PNR_BUILD)/1_netlist.odb
source $::env(PNR_BUILD)/plan.tcl

if {[file exists tools/hooks/floorplan.tcl]} {
    source tools/hooks/floorplan.tcl
}

# OUTLINE AND ROWS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $::env(PNR_TRACKS)

# KEEP-OUT
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
create_blockage -region $keepout
lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2

# CLEAR CORNERS
# The released abstracts leave a corner a little larger than the keep-out clear below M8, and the module
# floorplan may wire there. Routing blockages on M1 to M7 start one minimum spacing inside each corner's
# west and south edges, so a wire of this layout ends on the corner's edge at the most, and the rails that
# end on its west edge don't touch them, which the router's check would take for a short. They stand in
# for the keep-out's own blockages and stay in the database; the abstract is written without them.
foreach corner $clear_corners {
    lassign [lmap value $corner { expr {round($value * $dbu)} }] corner_x1 corner_y1 corner_x2 corner_y2
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set spacing [[$tech findLayer $layer] getSpacing]
        odb::dbObstruction_create $block [$tech findLayer $layer] [expr {$corner_x1 + $spacing}] \
            [expr {$corner_y1 + $spacing}] $corner_x2 $corner_y2
    }
}

# Rows that reach into the keep-out or touch it end one site short of its west edge, so no rail runs along
# its south edge and the rail ends keep their spacing from the keep-out's blockages.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $keepout_y1 || [$box xMax] <= $keepout_x1} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set sites [expr {($keepout_x1 - $x) / $spacing - 1}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
}

write_db $::env(PNR_BUILD)/2_floorplan.odb
