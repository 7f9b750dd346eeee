# The routing blockages over the keep-out and the released abstracts' clear corners only keep the block's
# own router out. The module floorplan may wire in those corners on M1 to M7, so the blockages are removed
# in this session before the abstract is written, and the abstract shows the block's drawn shapes alone.
# The database on disk keeps them.
proc write_block_abstract {lef clear_corners} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set corners [lmap corner $clear_corners { lmap value $corner { expr {round($value * $dbu)} } }]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        foreach corner $corners {
            lassign $corner corner_x1 corner_y1 corner_x2 corner_y2
            if {[$box xMin] >= $corner_x1 && [$box yMin] >= $corner_y1
                && [$box xMax] <= $corner_x2 && [$box yMax] <= $corner_y2} {
                odb::dbObstruction_destroy $obstruction
                incr removed
                break
            }
        }
    }
    puts "abstract: $removed blockages in the clear corners left out of [file tail $lef]"

    write_abstract_lef $lef
}
