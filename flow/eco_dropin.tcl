# DROP-IN CLEARANCE
# Release 1.1's abstract leaves the north-east corner clear below M8 from its pin table's keep-out corner
# on, 54 nm west and 139 nm south of the keep-out that this layout blocks. The abstract writer grows every
# shape, merges them and shrinks them back by the same amount, so an obstruction ends where a drawn wire
# or via ends, and the corner stays clear exactly when no shape below M8 reaches into it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set pin_table [expr {[info exists ::env(ECO_PIN_TABLE)] ? $::env(ECO_PIN_TABLE) : "pins/release_1_1_pins.csv"}]
set dropin_box {}
set channel [open $pin_table]
foreach line [split [read $channel] \n] {
    set fields [split $line ,]
    if {[lindex $fields 0] eq "keepout"} {
        set dropin_box [lmap value [lrange $fields 5 8] { expr {round($value * $dbu)} }]
    }
}
close $channel
if {[llength $dropin_box] != 4} {
    error "eco: no keep-out corner in $pin_table"
}
lassign $dropin_box dropin_x1 dropin_y1 dropin_x2 dropin_y2

# Layers below M8: the routing layers under it and the cuts above each of them
set top_level [[$tech findLayer M8] getRoutingLevel]
set dropin_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] < $top_level} {
        lappend dropin_layers $layer
    } elseif {[$layer getType] eq "CUT" && [$layer getLowerLayer] in $dropin_layers} {
        lappend dropin_layers $layer
    }
}

# NETS IN THE CORNER
# A shape counts where it overlaps the corner by more than an edge, as the drop-in check counts it, and a
# via counts layer by layer.
proc dropin_overlaps {x1 y1 x2 y2} {
    global dropin_x1 dropin_y1 dropin_x2 dropin_y2
    expr {$x1 < $dropin_x2 && $x2 > $dropin_x1 && $y1 < $dropin_y2 && $y2 > $dropin_y1}
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set dropin_nets {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set box [$wire getBBox]
    if {![dropin_overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            set inside [expr {[$shape getTechLayer] in $dropin_layers
                && [dropin_overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]}]
        } else {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            set x [expr {[$shape xMin] - [$via_box xMin]}]
            set y [expr {[$shape yMin] - [$via_box yMin]}]
            set inside 0
            foreach via_shape [$via getBoxes] {
                if {[$via_shape getTechLayer] in $dropin_layers && [dropin_overlaps [expr {$x + [$via_shape xMin]}] \
                        [expr {$y + [$via_shape yMin]}] [expr {$x + [$via_shape xMax]}] [expr {$y + [$via_shape yMax]}]]} {
                    set inside 1
                    break
                }
            }
        }
        if {$inside} {
            lappend dropin_nets [$net getName]
            break
        }
    }
}

set dropin_nets [lsort $dropin_nets]
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]
set channel [open $eco_build/dropin_nets.txt w]
puts -nonewline $channel [join $dropin_nets \n][expr {[llength $dropin_nets] ? "\n" : ""}]
close $channel
puts "eco: [llength $dropin_nets] nets have wires in the drop-in corner: [join $dropin_nets {, }]"

# BLOCKAGE
# On each layer the blockage starts one minimum spacing (18 to 32 nm) inside the corner's west and south
# edges. The router keeps that spacing from it, so a new shape still ends on the corner's edge at the
# most, and the supply rails that end on the west edge don't touch the blockage, which the router's check
# takes for a short. The blockage serves the route only. It must be removed before the layout is
# written, or the abstract would show it as an obstruction in the corner.
set dropin_blockages {}
set blocked_layers {}
foreach layer $dropin_layers {
    if {[$layer getType] eq "ROUTING"} {
        set spacing [$layer getSpacing]
        lappend dropin_blockages [odb::dbObstruction_create $block $layer [expr {$dropin_x1 + $spacing}] \
            [expr {$dropin_y1 + $spacing}] $dropin_x2 $dropin_y2]
        lappend blocked_layers [$layer getName]
    }
}
puts "eco: drop-in blockage on [join $blocked_layers {, }], one spacing inside the corner\
    [lmap value $dropin_box { expr {$value / double($dbu)} }]"

proc eco_remove_dropin_blockage {} {
    foreach blockage $::dropin_blockages {
        odb::dbObstruction_destroy $blockage
    }
    set ::dropin_blockages {}
}
