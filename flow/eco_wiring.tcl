# HELD WIRING
# The router moves routed neighbours and clock trunks to make way, whatever their wire type, so every
# net that the ECO does not route is turned into special wiring for the route. Its shapes become special
# wires and its own wire is detached, then attached again unchanged once the route is done. This works
# only in a session read from a DEF.
proc eco_hold_wiring {route_nets} {
    set block [ord::get_db_block]
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $route_nets [$net getName]]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set special_wire [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} {
                odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "eco: net [$net getName] has a via that is not in the technology"
            }
            set via_box [$via getBBox]
            odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$via_box xMin]}] \
                [expr {[$shape yMin] - [$via_box yMin]}] NONE
        }
        $wire detach
        $net setSpecial
        lappend held $net $wire
    }
    return $held
}

proc eco_restore_wiring {held} {
    foreach {net wire} $held {
        $net destroySWires
        $net clearSpecial
        $wire attach $net
    }
}

# BOUND
# The nets that the route may change, one a line. A net outside the bound that has pins to join and no
# wire stops the route, since the router would route it too.
proc eco_read_bound {file_name} {
    set block [ord::get_db_block]
    set route_nets {}
    set channel [open $file_name]
    foreach name [split [read $channel] \n] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: net $name of the bound is not in the design"
        }
        if {[$net isSpecial]} {
            error "eco: net $name of the bound is a supply net"
        }
        dict set route_nets [$net getName] bound
    }
    close $channel
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $route_nets [$net getName]]} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "eco: nets outside the bound have pins to join and no wire: [join $unrouted {, }]"
    }
    return $route_nets
}

# COVERED PINS
# Held nets with M1, V1 or M2 shapes over the M1 shapes of the given pins. A pin that the patch connects
# anew can't be reached without moving such a net, so each must be in the bound before the route.
proc eco_covering_nets {route_nets pins} {
    set block [ord::get_db_block]
    set bucket [expr {2 * [$block getDbUnitsPerMicron]}]
    set cover_layers {M1 V1 M2}
    foreach pin $pins {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        foreach geometry [$pin getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "M1"} {
                continue
            }
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] $name]
            for {set bx [expr {[$rect xMin] / $bucket}]} {$bx <= [$rect xMax] / $bucket} {incr bx} {
                for {set by [expr {[$rect yMin] / $bucket}]} {$by <= [$rect yMax] / $bucket} {incr by} {
                    lappend pin_boxes($bx,$by) $box
                }
            }
        }
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set covering {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $route_nets [$net getName]]} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            set boxes {}
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                foreach via_box [$via getBoxes] {
                    if {[[$via_box getTechLayer] getName] in $cover_layers} {
                        lappend boxes [list [expr {$origin_x + [$via_box xMin]}] [expr {$origin_y + [$via_box yMin]}] \
                            [expr {$origin_x + [$via_box xMax]}] [expr {$origin_y + [$via_box yMax]}]]
                    }
                }
            } elseif {[[$shape getTechLayer] getName] in $cover_layers} {
                lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            foreach box $boxes {
                lassign $box sx1 sy1 sx2 sy2
                for {set bx [expr {$sx1 / $bucket}]} {$bx <= $sx2 / $bucket} {incr bx} {
                    for {set by [expr {$sy1 / $bucket}]} {$by <= $sy2 / $bucket} {incr by} {
                        if {![info exists pin_boxes($bx,$by)]} {
                            continue
                        }
                        foreach entry $pin_boxes($bx,$by) {
                            lassign $entry x1 y1 x2 y2 pin_name
                            if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                                dict lappend covering [$net getName] $pin_name
                            }
                        }
                    }
                }
            }
        }
    }
    return $covering
}

# DRC MARKERS
# Returns the held nets that the markers of the last check name. A marker that names routed nets alone
# is blamed on the held wires within the reach around it.
proc eco_blocking_nets {category_name route_nets reach} {
    set block [ord::get_db_block]
    set nets {}
    set category [$block findMarkerCategory $category_name]
    if {$category eq "NULL"} {
        return $nets
    }
    foreach marker [$category getAllMarkers] {
        set held 0
        foreach source [$marker getSources] {
            if {[$source getTypeName] ne "dbNet" || [$source isSpecial]} {
                continue
            }
            if {![dict exists $route_nets [$source getName]]} {
                dict set nets [$source getName] 1
                set held 1
            }
        }
        if {!$held} {
            set box [$marker getBBox]
            foreach name [eco_wires_near [$marker getTechLayer] [expr {[$box xMin] - $reach}] \
                    [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] \
                    $route_nets] {
                dict set nets $name 1
            }
        }
    }
    return [lsort [dict keys $nets]]
}

# Held nets with metal on the layer, or a via onto it, within the box. A cut layer stands for the metal
# layers on both sides of it.
proc eco_wires_near {layer x1 y1 x2 y2 route_nets} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set names {}
    set layers [list $layer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
        set layers [list [$layer getLowerLayer] [$layer getUpperLayer]]
    }
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $route_nets [$net getName]]} {
            continue
        }
        set box [$wire getBBox]
        if {[$box xMin] > $x2 || [$box xMax] < $x1 || [$box yMin] > $y2 || [$box yMax] < $y1} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape xMin] > $x2 || [$shape xMax] < $x1 || [$shape yMin] > $y2 || [$shape yMax] < $y1} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set touches [expr {[$via getBottomLayer] in $layers || [$via getTopLayer] in $layers}]
            } else {
                set touches [expr {[$shape getTechLayer] in $layers}]
            }
            if {$layer eq "NULL" || $touches} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

proc eco_marker_count {report} {
    set markers 0
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $channel
    return $markers
}

# ROUTE
# The bound's nets lose their wire and are routed once among the held ones, on the given layers. A held
# net is never released here: the bound is written before the route, so a held net that stands in the
# way stops the stage, named, and goes into the bound through the patch's lists.
proc eco_route {route_nets layers report_prefix} {
    set block [ord::get_db_block]
    lassign [split $layers -] bottom_layer top_layer
    foreach name [dict keys $route_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    set held [eco_hold_wiring $route_nets]
    puts "eco: the route holds [expr {[llength $held] / 2}] nets and routes [dict size $route_nets] on $layers"
    global_route -verbose
    detailed_route -output_drc ${report_prefix}_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer
    eco_restore_wiring $held

    drt::check_drc -output_file ${report_prefix}_drc.rpt -marker_name eco_drc
    set markers [eco_marker_count ${report_prefix}_drc.rpt]
    puts "eco: the route leaves $markers design rule markers"
    if {$markers == 0} {
        return
    }
    set blocking [eco_blocking_nets eco_drc $route_nets [expr {[$block getDbUnitsPerMicron] / 5}]]
    if {[llength $blocking]} {
        error "eco: $markers markers meet held nets outside the bound: [join $blocking {, }];\
            see ${report_prefix}_drc.rpt"
    }
    error "eco: $markers markers among the routed nets, see ${report_prefix}_drc.rpt"
}
