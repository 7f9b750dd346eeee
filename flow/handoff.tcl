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
# The keep-out's obstructions on M1 to M7 only keep the block's own router out. The lane's monitor may
# wire in that corner on those layers, so they are removed in this session before the abstract is
# written; the database on disk keeps them.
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
puts "handoff: $removed keep-out obstructions left out of the abstract"

write_abstract_lef $views/nle.lef
