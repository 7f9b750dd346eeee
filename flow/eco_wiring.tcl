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

# NETS TO ROUTE
# A net is routed when it is listed, or when it has pins to join and no wire.
proc eco_route_list {file_name} {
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
            error "eco: listed net $name is not in the design"
        }
        if {[$net isSpecial]} {
            puts "eco: listed net $name is a supply net and keeps its wiring"
            continue
        }
        dict set route_nets [$net getName] listed
    }
    close $channel
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $route_nets [$net getName]]} {
            continue
        }
        if {[$net getITermCount] + [$net getBTermCount] > 1} {
            dict set route_nets [$net getName] unrouted
            puts "eco: net [$net getName] has no wire and is routed too"
        }
    }
    return $route_nets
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
# The nets to route lose their old wire and are routed among the held ones. Held nets that meet a
# design rule marker afterwards are named, lose their wire and are routed too, for at most three rounds.
# Returns the nets routed, each marked listed, unrouted or released.
proc eco_route {route_nets report_prefix} {
    set block [ord::get_db_block]
    lassign [split $::signal_layers -] bottom_layer top_layer
    foreach name [dict keys $route_nets] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    # Held wires on M1 and M2 over the pins of new cells, which stand where fill stood, are released
    # first, since a pin that they shut in stops the router before it starts.
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$dbu / 20}]
    set bucket [expr {2 * $dbu}]
    set pin_layers [list M1 M2]
    set seen {}
    foreach name [dict keys $route_nets] {
        foreach pin [[$block findNet $name] getITerms] {
            set inst [$pin getInst]
            if {[dict exists $seen [$inst getName]] || [dict exists $::eco_start_cells [string map {\\ {}} [$inst getName]]]} {
                continue
            }
            dict set seen [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                set box [$other getBBox]
                set x1 [expr {[$box xMin] - $reach}]
                set y1 [expr {[$box yMin] - $reach}]
                set x2 [expr {[$box xMax] + $reach}]
                set y2 [expr {[$box yMax] + $reach}]
                for {set bx [expr {$x1 / $bucket}]} {$bx <= $x2 / $bucket} {incr bx} {
                    for {set by [expr {$y1 / $bucket}]} {$by <= $y2 / $bucket} {incr by} {
                        lappend pin_boxes($bx,$by) [list $x1 $y1 $x2 $y2 "[$inst getName]/[[$other getMTerm] getName]"]
                    }
                }
            }
        }
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial] || [dict exists $route_nets [$net getName]]} {
            continue
        }
        $iterator begin $wire
        set blocking ""
        while {$blocking eq "" && [$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set low [[$via getBottomLayer] getName]
                if {$low ni $pin_layers} {
                    continue
                }
            } elseif {[[$shape getTechLayer] getName] ni $pin_layers} {
                continue
            }
            set sx1 [$shape xMin]
            set sy1 [$shape yMin]
            set sx2 [$shape xMax]
            set sy2 [$shape yMax]
            for {set bx [expr {$sx1 / $bucket}]} {$blocking eq "" && $bx <= $sx2 / $bucket} {incr bx} {
                for {set by [expr {$sy1 / $bucket}]} {$blocking eq "" && $by <= $sy2 / $bucket} {incr by} {
                    if {![info exists pin_boxes($bx,$by)]} {
                        continue
                    }
                    foreach entry $pin_boxes($bx,$by) {
                        lassign $entry x1 y1 x2 y2 pin_name
                        if {$sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                            set blocking $pin_name
                            break
                        }
                    }
                }
            }
        }
        if {$blocking ne ""} {
            puts "eco: held net [$net getName] passes over pin $blocking and is routed again"
            dict set route_nets [$net getName] released
            odb::dbWire_destroy $wire
        }
    }

    for {set round 1} {$round <= 3} {incr round} {
        if {[dict size $route_nets]} {
            set held [eco_hold_wiring $route_nets]
            puts "eco: round $round holds [expr {[llength $held] / 2}] nets and routes [dict size $route_nets]"
            global_route -verbose
            detailed_route -output_drc ${report_prefix}_route_drc.rpt -bottom_routing_layer $bottom_layer \
                -top_routing_layer $top_layer
            eco_restore_wiring $held
        }

        drt::check_drc -output_file ${report_prefix}_drc.rpt -marker_name eco_drc
        set markers [eco_marker_count ${report_prefix}_drc.rpt]
        puts "eco: round $round leaves $markers design rule markers"
        if {$markers == 0} {
            return $route_nets
        }
        set blocking [eco_blocking_nets eco_drc $route_nets [expr {[$block getDbUnitsPerMicron] / 5}]]
        if {![llength $blocking]} {
            error "eco: $markers markers with no held wire near them, see ${report_prefix}_drc.rpt"
        }
        foreach name $blocking {
            puts "eco: held net $name meets a marker and is routed again"
            dict set route_nets $name released
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    error "eco: markers are left after three rounds, see ${report_prefix}_drc.rpt"
}

# START CELLS
# The names of the start layout's cells, from its DEF.
proc eco_read_start_cells {path} {
    set cells {}
    set channel [open $path]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
            dict set cells [string map {\\ {}} $name] 1
        }
    }
    close $channel
    if {![dict size $cells]} {
        error "eco: no cells read from $path"
    }
    return $cells
}
set ::eco_start_cells [eco_read_start_cells [expr {[info exists ::env(ECO_START_DEF)] ? $::env(ECO_START_DEF) : \
    "$::env(PNR_BUILD)/final.def"}]]
