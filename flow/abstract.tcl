# The keep-out's obstructions on M1 to M7 only keep the block's own router out. The lane's monitor may
# wire in that corner on those layers, so they are removed in this session before the abstract is
# written; the database on disk keeps them.
proc write_block_abstract {lef keepout} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $keepout { expr {round($value * $dbu)} }] keepout_x1 keepout_y1 keepout_x2 keepout_y2
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $keepout_x1 && [$box yMin] >= $keepout_y1
            && [$box xMax] <= $keepout_x2 && [$box yMax] <= $keepout_y2} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "abstract: $removed keep-out obstructions left out of [file tail $lef]"

    write_abstract_lef $lef
}
