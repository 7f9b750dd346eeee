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
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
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
