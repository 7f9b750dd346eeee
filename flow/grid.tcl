source flow/setup.tcl
read_db $::env(PNR_BUILD)/4_pins.odb
source $::env(PNR_BUILD)/plan.tcl

if {[file exists tools/hooks/grid.tcl]} {
    source tools/hooks/grid.tcl
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 straps are narrow and run midway between two rails (every 0.27 um from the core's bottom
# edge). The rails' stacks up to the M9 straps are drawn further down rather than generated.
set m8_width 0.12
set m8_pitch 10.8
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {8.5 * 0.27}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO BLOCKAGES
# The macros get no grid of their own, whose generated stacks would leave wide pads. M8 blockages over
# them keep the core grid's M8 straps off the macros while the grid is generated, so that only the M9
# straps cross them, and are removed again afterwards. Until the stacks below are drawn, the grid
# generator reports the macros as cut off from the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set macros {}
set macro_blockages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros $inst
        set box [$inst getBBox]
        lappend macro_blockages [odb::dbObstruction_create $block [$tech findLayer M8] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

pdngen

foreach blockage $macro_blockages {
    odb::dbObstruction_destroy $blockage
}

# MACRO STACKS
# Each crossing of an M9 strap with one of its net's M4 stripes in a macro gets a stack drawn here. M5 and
# M7 run north-south and allow at most 0.48 and 0.64 um across, so each of their cuts has a pad of its
# own, as wide as the cut, on a track and long enough for the layer's minimum area. The stack has four
# M7 columns, three tracks apart. Each gets an M6 bar on an M6 track that reaches west to the V5 cut of
# its own M5 pad, and the M7 columns are joined two by two by an M8 bar that carries two V8 cuts. The
# deck's V5.M6.AUX.2 and V7.M8.AUX.2 rules pass a cut only when an east or west edge of it lies on an
# end of the M6 or M8 shape above it, so every V5 sits at the west end of its bar and every V7 at an end
# of its M8 bar. A 32 nm M6 bar may carry only one such cut. The M8 bars are 0.12 um tall, which meets
# every M8 minimum width below 1.8 um of length, and 0.224 um long, 0.16 um apart, so that they keep the
# M8 spacing of 0.12 um to each other and to the bars of the next stripe.
set dbu [$block getDbUnitsPerMicron]
set m5_pad {0.024 0.084}
set m7_pad {0.032 0.070}
set m6_bar_height 0.032
set m8_bar_height 0.120
set m7_columns {0 3 6 9}
set v8_pitch 0.120

proc to_dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc microns {box} {
    return [lmap value $box { expr {$value / double($::dbu)} }]
}

# Each shape is a layer and a box in microns around the via's origin.
proc create_stack_via {name shapes} {
    set via [odb::dbVia_create $::block $name]
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        odb::dbBox_create $via [$::tech findLayer $layer] [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
    }
    return $via
}

lassign $m5_pad m5_width m5_length
lassign $m7_pad m7_width m7_length
set m5_x [expr {$m5_width / 2}]
set m5_y [expr {$m5_length / 2}]
set m7_x [expr {$m7_width / 2}]
set m7_y [expr {$m7_length / 2}]
set m6_y [expr {$m6_bar_height / 2}]
set m8_y [expr {$m8_bar_height / 2}]
set via_v4 [create_stack_via nle_macro_v4 [list {M4 -0.023 -0.012 0.023 0.012} {V4 -0.012 -0.012 0.012 0.012} \
    [list M5 -$m5_x -$m5_y $m5_x $m5_y]]]
set via_v5 [create_stack_via nle_macro_v5 [list [list M5 -$m5_x -$m5_y $m5_x $m5_y] {V5 -0.012 -0.016 0.012 0.016} \
    [list M6 -0.012 -$m6_y 0.012 $m6_y]]]
set via_v6 [create_stack_via nle_macro_v6 [list [list M6 -0.027 -$m6_y 0.027 $m6_y] {V6 -0.016 -0.016 0.016 0.016} \
    [list M7 -$m7_x -$m7_y $m7_x $m7_y]]]
set via_v7 [create_stack_via nle_macro_v7 [list [list M7 -$m7_x -$m7_y $m7_x $m7_y] {V7 -0.016 -0.016 0.016 0.016} \
    [list M8 -0.016 -$m8_y 0.016 $m8_y]]]
set via_v8 [create_stack_via nle_macro_v8 [list [list M8 -0.020 -$m8_y 0.020 $m8_y] {V8 -0.020 -0.020 0.020 0.020} \
    {M9 -0.020 -0.040 0.020 0.040}]]

# The tracks at the given steps from a first one, in the set whose middle lies nearest the middle of the
# range.
proc pick_tracks {tracks low high steps} {
    set inside {}
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            lappend inside $track
        }
    }
    set center [expr {($low + $high) / 2.0}]
    set best {}
    for {set first 0} {$first + [lindex $steps end] < [llength $inside]} {incr first} {
        set picked [lmap step $steps { lindex $inside [expr {$first + $step}] }]
        set offset [expr {abs(([lindex $picked 0] + [lindex $picked end]) / 2.0 - $center)}]
        if {$best eq "" || $offset < $best_offset} {
            set best $picked
            set best_offset $offset
        }
    }
    return $best
}

proc nearest_track {tracks value} {
    set index [lsearch -integer -sorted -bisect $tracks $value]
    set below [lindex $tracks [expr {max($index, 0)}]]
    set above [lindex $tracks [expr {min($index + 1, [llength $tracks] - 1)}]]
    return [expr {$value - $below <= $above - $value ? $below : $above}]
}

set m5_tracks [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m6_tracks [[$block findTrackGrid [$tech findLayer M6]] getGridY]
set m7_tracks [[$block findTrackGrid [$tech findLayer M7]] getGridX]
set m7_margin [to_dbu [expr {$m7_x + 0.011}]]
set m6_bar_length [expr {int(ceil([[$tech findLayer M6] getArea] / double([to_dbu $m6_bar_height])))}]
set v4_half [to_dbu 0.012]

# The deck keeps every M8 shape 1 um from one with an edge of 1 um or more (M8.S.8). The core grid's M8
# straps end just below the macros, so the stacks whose M8 bars would come nearer are left out. Each
# macro pin still reaches the grid through its other stripes.
set m8_far [to_dbu 1.0]
set long_m8 {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && max([$box getDX], [$box getDY]) >= $m8_far} {
                lappend long_m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

proc near_any {box shapes distance} {
    lassign $box x1 y1 x2 y2
    foreach shape $shapes {
        lassign $shape a1 b1 a2 b2
        if {$x1 - $distance < $a2 && $a1 < $x2 + $distance && $y1 - $distance < $b2 && $b1 < $y2 + $distance} {
            return 1
        }
    }
    return 0
}

# Every shape drawn is also kept by stack and layer for the width check below.
proc place_stack_via {swire via x y shapes_name} {
    upvar $shapes_name shapes
    odb::dbSBox_create $swire $via $x $y STRIPE
    foreach box [$via getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] \
            [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
}

proc add_bar {swire layer box shapes_name} {
    upvar $shapes_name shapes
    odb::dbSBox_create $swire [$::tech findLayer $layer] {*}$box STRIPE
    dict lappend shapes $layer $box
}

set stacks {}
set left_out 0
foreach inst $macros {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "grid: [$inst getName]/$pin is on no net"
        }
        set net_name [$net getName]
        if {![info exists stack_wire($net_name)]} {
            set stack_wire($net_name) [odb::dbSWire_create $net ROUTED]
        }
        set swire $stack_wire($net_name)

        set stripes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            if {[$layer getName] eq "M4"} {
                lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set straps {}
        if {[llength $stripes] > 0} {
            lassign [lindex $stripes 0] stripe_x1 - stripe_x2 -
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"
                        && [$box xMin] >= $stripe_x1 && [$box xMax] <= $stripe_x2} {
                        lappend straps [list [$box xMin] [$box xMax]]
                    }
                }
            }
        }
        if {[llength $stripes] == 0 || [llength $straps] == 0} {
            error "grid: [$inst getName]/$pin has [llength $stripes] M4 stripes and [llength $straps] M9 straps over them"
        }

        set drawn [llength $stacks]
        foreach strap $straps {
            lassign $strap strap_x1 strap_x2
            set strap_x [expr {($strap_x1 + $strap_x2) / 2}]
            set m7_xs [pick_tracks $m7_tracks [expr {$strap_x1 + $m7_margin}] [expr {$strap_x2 - $m7_margin}] $m7_columns]
            if {[llength $m7_xs] != [llength $m7_columns]} {
                error "grid: the M9 strap at x = $strap_x has room for [llength $m7_xs] M7 columns"
            }

            # The M5 column of each M7 column is the nearest M5 track at least 15 nm west of it, so that
            # the bar reaches 11 nm past the V6 cut on both sides. A bar that would fall short of the
            # layer's minimum area grows east.
            set m5_xs {}
            foreach m7_x $m7_xs {
                set index [lsearch -integer -sorted -bisect $m5_tracks [expr {$m7_x - [to_dbu 0.015]}]]
                if {$index < 0} {
                    error "grid: no M5 track lies west of the M7 column at x = $m7_x"
                }
                lappend m5_xs [lindex $m5_tracks $index]
            }
            set m6_spans [lmap m5_x $m5_xs m7_x $m7_xs {
                set west [expr {$m5_x - [to_dbu 0.012]}]
                list $west [expr {max($m7_x + [to_dbu 0.027], $west + $m6_bar_length)}]
            }]
            set m8_spans {}
            set v8_xs {}
            foreach {west east} $m7_xs {
                if {$east eq ""} {
                    set east $west
                }
                lappend m8_spans [list [expr {$west - [to_dbu 0.016]}] [expr {$east + [to_dbu 0.016]}]]
                set middle [expr {($west + $east) / 2}]
                lappend v8_xs [expr {$middle - [to_dbu [expr {$v8_pitch / 2}]]}] [expr {$middle + [to_dbu [expr {$v8_pitch / 2}]]}]
            }

            foreach stripe $stripes {
                lassign $stripe - stripe_y1 - stripe_y2
                set y [nearest_track $m6_tracks [expr {($stripe_y1 + $stripe_y2) / 2}]]
                if {$y - $v4_half < $stripe_y1 || $y + $v4_half > $stripe_y2} {
                    error "grid: no M6 track lets a V4 cut at y = $y land on the stripe of [$inst getName]/$pin"
                }
                set m6_bars [lmap span $m6_spans {
                    list [lindex $span 0] [expr {$y - [to_dbu $m6_y]}] [lindex $span 1] [expr {$y + [to_dbu $m6_y]}]
                }]
                set m8_bars [lmap span $m8_spans {
                    list [lindex $span 0] [expr {$y - [to_dbu $m8_y]}] [lindex $span 1] [expr {$y + [to_dbu $m8_y]}]
                }]
                set m8_reach [list [lindex $m8_bars 0 0] [lindex $m8_bars 0 1] [lindex $m8_bars end 2] [lindex $m8_bars end 3]]
                if {[near_any $m8_reach $long_m8 $m8_far]} {
                    incr left_out
                    continue
                }

                set shapes [dict create]
                foreach x $m5_xs {
                    place_stack_via $swire $via_v4 $x $y shapes
                    place_stack_via $swire $via_v5 $x $y shapes
                }
                foreach x $m7_xs {
                    place_stack_via $swire $via_v6 $x $y shapes
                    place_stack_via $swire $via_v7 $x $y shapes
                }
                foreach x $v8_xs {
                    place_stack_via $swire $via_v8 $x $y shapes
                }
                foreach bar $m6_bars {
                    add_bar $swire M6 $bar shapes
                }
                foreach bar $m8_bars {
                    add_bar $swire M8 $bar shapes
                }
                lappend stacks [list "[$inst getName]/$pin" $shapes]
            }
        }
        if {[llength $stacks] == $drawn} {
            error "grid: no stack reaches [$inst getName]/$pin"
        }
    }
}
puts "grid: [llength $stacks] macro stacks, each with [llength $m7_columns] V5 cuts on M6 bars of their own,\
    [llength $m7_columns] V7 cuts at the ends of M8 bars and [llength $v8_xs] V8 cuts; $left_out left out beside the core\
    grid's M8 straps"

# CORE STACKS
# Each crossing of a rail with an M9 strap of its net gets a stack drawn here. The M3 and M5 pieces sit
# on the tracks nearest the stack's column. The M5 pad is exactly as wide as the V4 cut, and the V5 and
# V7 cuts sit flush with the west end of their M6 bar and M8 pad, which the deck's AUX.2 rules accept.
# The M8 pad is 0.12 x 0.064 um, which meets M8.W.2 and the minimum area.
set m3_tracks [[$block findTrackGrid [$tech findLayer M3]] getGridX]
set core_m8_pad {0.120 0.064}
lassign $core_m8_pad core_m8_length core_m8_height
set core_m8_y [expr {$core_m8_height / 2}]
set core_v2 [create_stack_via nle_core_v2 {{M2 -0.014 -0.009 0.014 0.009} {V2 -0.009 -0.009 0.009 0.009} \
    {M3 -0.009 -0.019 0.009 0.019}}]
set core_v3 [create_stack_via nle_core_v3 {{M3 -0.009 -0.019 0.009 0.019} {V3 -0.009 -0.012 0.009 0.012} \
    {M4 -0.020 -0.012 0.020 0.012}}]
set core_v4 [create_stack_via nle_core_v4 {{M4 -0.023 -0.012 0.023 0.012} {V4 -0.012 -0.012 0.012 0.012} \
    {M5 -0.012 -0.042 0.012 0.042}}]
set core_v5 [create_stack_via nle_core_v5 {{M5 -0.012 -0.042 0.012 0.042} {V5 -0.012 -0.016 0.012 0.016} \
    {M6 -0.012 -0.027 0.012 0.027}}]
set core_v6 [create_stack_via nle_core_v6 {{M6 -0.027 -0.027 0.027 0.027} {V6 -0.016 -0.016 0.016 0.016} \
    {M7 -0.016 -0.035 0.016 0.035}}]
set core_v7 [create_stack_via nle_core_v7 [list {M7 -0.016 -0.035 0.016 0.035} {V7 -0.016 -0.016 0.016 0.016} \
    [list M8 -0.016 -$core_m8_y 0.016 $core_m8_y]]]
set core_v8 [create_stack_via nle_core_v8 [list {M8 -0.040 -0.020 0.040 0.020} {V8 -0.020 -0.020 0.020 0.020} \
    {M9 -0.020 -0.020 0.020 0.020}]]

# From the rail up to M7, in the column nearest x; returns the M7 column.
proc draw_rail_part {swire x y shapes_name} {
    upvar $shapes_name shapes
    set m3_x [nearest_track $::m3_tracks $x]
    set m5_x [nearest_track $::m5_tracks $x]
    set m7_x [expr {$m5_x + [to_dbu 0.036]}]
    set m4_x1 [expr {min($m3_x - [to_dbu 0.020], $m5_x - [to_dbu 0.023])}]
    set m4_x2 [expr {max($m3_x + [to_dbu 0.020], $m5_x + [to_dbu 0.023])}]
    set grow [expr {max(0, [to_dbu 0.084] - ($m4_x2 - $m4_x1))}]
    set m4_x1 [expr {$m4_x1 - $grow / 2}]
    set m4_x2 [expr {$m4_x2 + $grow - $grow / 2}]
    place_stack_via $swire $::core_v2 $m3_x $y shapes
    place_stack_via $swire $::core_v3 $m3_x $y shapes
    place_stack_via $swire $::core_v4 $m5_x $y shapes
    place_stack_via $swire $::core_v5 $m5_x $y shapes
    place_stack_via $swire $::core_v6 $m7_x $y shapes
    add_bar $swire M4 [list $m4_x1 [expr {$y - [to_dbu 0.012]}] $m4_x2 [expr {$y + [to_dbu 0.012]}]] shapes
    add_bar $swire M6 [list [expr {$m5_x - [to_dbu 0.012]}] [expr {$y - [to_dbu 0.027]}] \
        [expr {$m7_x + [to_dbu 0.027]}] [expr {$y + [to_dbu 0.027]}]] shapes
    return $m7_x
}

proc m8_pad_box {m7_x y} {
    return [list [expr {$m7_x - [to_dbu 0.016]}] [expr {$y - [to_dbu $::core_m8_y]}] \
        [expr {$m7_x - [to_dbu 0.016] + [to_dbu $::core_m8_length]}] [expr {$y + [to_dbu $::core_m8_y]}]]
}

# The M9 straps end 9 nm beyond the outer rails, so the V8 cut moves into the strap there, still inside
# the pad, to avoid an M9 step at the strap's end.
proc v8_y {y strap_y1 strap_y2} {
    return [expr {min(max($y, $strap_y1 + [to_dbu 0.020]), $strap_y2 - [to_dbu 0.020])}]
}

proc v8_fits {y strap_y1 strap_y2} {
    return [expr {abs([v8_y $y $strap_y1 $strap_y2] - $y) <= [to_dbu [expr {$::core_m8_y - 0.020}]]}]
}

proc draw_m8_pad {swire m7_x y strap_y1 strap_y2 shapes_name} {
    upvar $shapes_name shapes
    set cut_y [v8_y $y $strap_y1 $strap_y2]
    place_stack_via $swire $::core_v7 $m7_x $y shapes
    place_stack_via $swire $::core_v8 [expr {$m7_x + [to_dbu 0.044]}] $cut_y shapes
    add_bar $swire M8 [m8_pad_box $m7_x $y] shapes
}

set straps_m8 {}
foreach net_name {VDD VSS} {
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDX] >= $m8_far} {
                lappend straps_m8 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set macro_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A rail that runs within 1.092 um of an M8 strap cannot have its M8 pad beside it (M8.S.8). Such a
# rail rises on M7 in one of two columns west of the stack's own, away from the strap to a pad 1.11 or
# 1.30 um from its middle. The nearer of the two rails on each side of a strap takes the first column.
# This holds for a strap of the rail's own net as well: a V7 cut landing inside the strap has no edge
# on an end of it and breaks V7.M8.AUX.2.
set strap_reach [to_dbu 1.092]
set riser_columns [list [to_dbu -0.420] [to_dbu -0.250]]
set far_pads [list [to_dbu 1.110] [to_dbu 1.300]]
set rank_split [to_dbu 0.540]
set core_count 0
set pad_risers 0
set core_left_out 0
set strap_end [to_dbu 0.040]
foreach net_name {VDD VSS} {
    set strap_ends($net_name) {}
    set net [$block findNet $net_name]
    set rails {}
    set m9_straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } elseif {$layer eq "M9" && [$box getDY] > [$box getDX]} {
                lappend m9_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![info exists stack_wire($net_name)]} {
        set stack_wire($net_name) [odb::dbSWire_create $net ROUTED]
    }
    set swire $stack_wire($net_name)

    foreach rail $rails {
        lassign $rail rail_x1 rail_y1 rail_x2 rail_y2
        set y [expr {($rail_y1 + $rail_y2) / 2}]
        foreach strap $m9_straps {
            lassign $strap strap_x1 strap_y1 strap_x2 strap_y2
            if {$strap_x2 <= $rail_x1 || $strap_x1 >= $rail_x2 || $y < $strap_y1 || $y > $strap_y2} {
                continue
            }
            set center [expr {($strap_x1 + $strap_x2) / 2}]
            set nearest {}
            foreach shape $straps_m8 {
                lassign $shape a1 b1 a2 b2
                if {$a1 - $m8_far < $strap_x2 && $a2 + $m8_far > $strap_x1} {
                    set distance [expr {abs(($b1 + $b2) / 2 - $y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance [expr {($b1 + $b2) / 2}]]
                    }
                }
            }

            set shapes [dict create]
            if {$nearest eq "" || [lindex $nearest 0] >= $strap_reach} {
                set x $center
            } else {
                lassign $nearest distance strap_y
                set rank [expr {$distance > $rank_split ? 1 : 0}]
                set x [expr {$center + [lindex $riser_columns $rank]}]
            }
            set m3_x [nearest_track $m3_tracks $x]
            if {$m3_x - [to_dbu 0.014] < $rail_x1 || $m3_x + [to_dbu 0.014] > $rail_x2} {
                incr core_left_out
                continue
            }

            if {$nearest eq "" || [lindex $nearest 0] >= $strap_reach} {
                set m7_x [expr {[nearest_track $m5_tracks $x] + [to_dbu 0.036]}]
                if {[near_any [m8_pad_box $m7_x $y] $long_m8 $m8_far] || ![v8_fits $y $strap_y1 $strap_y2]} {
                    incr core_left_out
                    continue
                }
                set m7_x [draw_rail_part $swire $x $y shapes]
                add_bar $swire M7 [list [expr {$m7_x - [to_dbu 0.016]}] [expr {$y - [to_dbu 0.035]}] \
                    [expr {$m7_x + [to_dbu 0.016]}] [expr {$y + [to_dbu 0.035]}]] shapes
                draw_m8_pad $swire $m7_x $y $strap_y1 $strap_y2 shapes
            } else {
                set m7_x [expr {[nearest_track $m5_tracks $x] + [to_dbu 0.036]}]
                set side [expr {$y > $strap_y ? 1 : -1}]
                set top_y [expr {$strap_y + $side * [lindex $far_pads $rank]}]
                set pad [m8_pad_box $m7_x $top_y]
                if {[near_any $pad $long_m8 $m8_far] || [near_any $pad $macro_boxes [to_dbu 1.08]]
                    || ![v8_fits $top_y $strap_y1 $strap_y2]} {
                    incr core_left_out
                    continue
                }
                set m7_x [draw_rail_part $swire $x $y shapes]
                add_bar $swire M7 [list [expr {$m7_x - [to_dbu 0.016]}] [expr {min($y, $top_y) - [to_dbu 0.035]}] \
                    [expr {$m7_x + [to_dbu 0.016]}] [expr {max($y, $top_y) + [to_dbu 0.035]}]] shapes
                draw_m8_pad $swire $m7_x $top_y $strap_y1 $strap_y2 shapes
                incr pad_risers
            }
            lappend stacks [list "the $net_name rail at y = [expr {$y / double($dbu)}] um" $shapes]
            incr core_count
            set strap [list $strap_x1 $strap_y1 $strap_x2 $strap_y2]
            if {$y - $strap_y1 < $strap_end} {
                dict set strap_ends($net_name) $strap low [expr {$y - $strap_end}]
            }
            if {$strap_y2 - $y < $strap_end} {
                dict set strap_ends($net_name) $strap high [expr {$y + $strap_end}]
            }
        }
    }
}
puts "grid: $core_count rail stacks, of which $pad_risers rise on M7 to an M8 pad clear of the nearest M8 strap;\
    $core_left_out left out"

# STRAP ENDS
# An M9 strap with a stack on the outermost rail ends 40 nm past that rail, as the generated grid of
# release 1.1 drew it, so that the block's supply pins keep 1.1's shapes in the abstract. The strap and
# its pin shape are drawn again with the longer extent.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set longer {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set strap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $strap_ends($net_name) $strap]} {
                set ends [dict get $strap_ends($net_name) $strap]
                lassign $strap x1 y1 x2 y2
                if {[dict exists $ends low]} {
                    set y1 [dict get $ends low]
                }
                if {[dict exists $ends high]} {
                    set y2 [dict get $ends high]
                }
                lappend longer [list $wire $box $strap [list $x1 $y1 $x2 $y2]]
            }
        }
    }
    set redrawn {}
    foreach entry $longer {
        lassign $entry wire box strap new
        set layer [$box getTechLayer]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer {*}$new STRIPE
        dict set redrawn $strap $new
    }
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        set status [$bpin getPlacementStatus]
        set shapes {}
        foreach box [$bpin getBoxes] {
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $redrawn $shape]} {
                set shape [dict get $redrawn $shape]
            }
            lappend shapes [list [$box getTechLayer] $shape]
        }
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        foreach entry $shapes {
            lassign $entry layer shape
            odb::dbBox_create $pin $layer {*}$shape
        }
        $pin setPlacementStatus $status
    }
    puts "grid: [llength $longer] $net_name straps end 40 nm past the outermost rail"
}

# PAD WIDTHS
# The width rules of the design rule manual on M5 to M8, in nm: for the layers that run one way, the
# width across the layer may not be below the minimum or above the maximum, nor an even multiple of the
# minimum, and the length must reach the minimum. The M8 pads run east-west and their minimum width
# grows with their length. Every pad must also reach the technology's minimum area. The grid stops on
# the first stack with a pad that breaks any of them.
if {$dbu != 1000} {
    error "grid: the pad rules are written in nm, and the database unit is 1/$dbu um"
}
set width_rules {
    M5 {across x minimum 24 maximum 480 length 44 names {M5.W.1 M5.W.2 M5.W.3 M5.W.5}}
    M6 {across y minimum 32 maximum 640 length 44 names {M6.W.1 M6.W.2 M6.W.3 M6.W.5}}
    M7 {across x minimum 32 maximum 640 length 44 names {M7.W.1 M7.W.2 M7.W.3 M7.W.5}}
}
set m8_rules {{0 400 60 M8.W.2} {400 1200 80 M8.W.3} {1200 1800 120 M8.W.4}}

# A pad is the shapes of one layer that touch; it must be one of them, holding all the others.
proc pads_of {boxes} {
    set pads {}
    set left $boxes
    while {[llength $left] > 0} {
        set group [list [lindex $left 0]]
        set left [lrange $left 1 end]
        set grown 1
        while {$grown} {
            set grown 0
            set rest {}
            foreach box $left {
                lassign $box x1 y1 x2 y2
                set touches 0
                foreach member $group {
                    lassign $member a1 b1 a2 b2
                    if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
                        set touches 1
                        break
                    }
                }
                if {$touches} {
                    lappend group $box
                    set grown 1
                } else {
                    lappend rest $box
                }
            }
            set left $rest
        }
        set outer {}
        foreach box $group {
            lassign $box x1 y1 x2 y2
            set holds 1
            foreach member $group {
                lassign $member a1 b1 a2 b2
                if {$a1 < $x1 || $b1 < $y1 || $a2 > $x2 || $b2 > $y2} {
                    set holds 0
                    break
                }
            }
            if {$holds} {
                set outer $box
                break
            }
        }
        lappend pads [list $outer $group]
    }
    return $pads
}

proc pad_faults {layer box} {
    lassign $box x1 y1 x2 y2
    set faults {}
    set area [expr {($x2 - $x1) * ($y2 - $y1)}]
    if {$area < [[$::tech findLayer $layer] getArea]} {
        lappend faults "area [expr {$area / 1e6}] um2 below the minimum area"
    }
    if {$layer eq "M8"} {
        set length [expr {$x2 - $x1}]
        set width [expr {$y2 - $y1}]
        if {min($width, $length) < 40} {
            lappend faults "M8.W.1, [expr {min($width, $length)}] nm wide"
        }
        if {max($width, $length) > 2000} {
            lappend faults "M8.W.5, [expr {max($width, $length)}] nm wide"
        }
        foreach pair [list [list $width $length] [list $length $width]] {
            lassign $pair across along
            foreach rule $::m8_rules {
                lassign $rule shortest longest minimum name
                if {$along >= $shortest && $along < $longest && $across < $minimum} {
                    lappend faults "$name, $across nm wide and $along nm long"
                }
            }
        }
        return $faults
    }
    dict with ::width_rules $layer {
        lassign $names minimum_name maximum_name multiple_name length_name
        if {$across eq "x"} {
            set width [expr {$x2 - $x1}]
            set long [expr {$y2 - $y1}]
        } else {
            set width [expr {$y2 - $y1}]
            set long [expr {$x2 - $x1}]
        }
        if {$width < $minimum} {
            lappend faults "$minimum_name, $width nm wide"
        }
        if {$width > $maximum} {
            lappend faults "$maximum_name, $width nm wide"
        }
        if {$width % (2 * $minimum) == 0} {
            lappend faults "$multiple_name, $width nm wide"
        }
        if {$long < $length} {
            lappend faults "$length_name, $long nm long"
        }
    }
    return $faults
}

set checked_pads 0
foreach stack $stacks {
    lassign $stack place shapes
    foreach layer {M5 M6 M7 M8} {
        if {![dict exists $shapes $layer]} {
            continue
        }
        foreach pad [pads_of [dict get $shapes $layer]] {
            lassign $pad outer group
            if {$outer eq ""} {
                error "grid: a $layer pad of the stack on $place at ([microns [lindex $group 0]]) um is not one rectangle"
            }
            set faults [pad_faults $layer $outer]
            if {[llength $faults] > 0} {
                error "grid: the $layer pad ([microns $outer]) um of the stack on $place breaks [join $faults {; }]"
            }
            incr checked_pads
        }
    }
}
puts "grid: $checked_pads stack pads on M5 to M8 keep the width rules"

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(PNR_BUILD)/5_grid.odb
