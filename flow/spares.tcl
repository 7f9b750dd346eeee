source flow/setup.tcl
read_db $::env(PNR_BUILD)/6_1_first_place.odb
source $::env(PNR_BUILD)/plan.tcl

if {[file exists tools/hooks/spares.tcl]} {
    source tools/hooks/spares.tcl
}

# REGIONS
# The macro row stands at y 73.824 with a halo of 1.08 um, so the rows below y 72.744 run the whole
# width of the core. The west region ends at the west edge of the third macro pair (x 84.68) and holds
# the engine, the bank, the register file and the AXI slave, where fixes are most likely. The east region
# holds the symbol paths and reaches up to the keep-out's south edge (y 83.43), so that its top islands
# also serve the rows between the last macro pair and the keep-out.
set west_region {1.08 1.08 84.68 72.744}
set east_region {84.68 1.08 172.422 83.43}
set west_pitch 17.0
set east_pitch 25.0

# The five channels lie between the core's west edge, the macro pairs and the keep-out. Each gets one
# island at the macro row's mid-height, near the macro clock gates and the hold buffers of the macro inputs.
set channels {{1.08 17.8} {34.52 51.24} {67.96 84.68} {101.4 118.12} {134.84 148.5}}
set channel_y 90.624

# Every row site must lie within the reach of an island's centre. The grid's farthest points lie half a
# pitch away on both axes: 12.3 um in the west (16.72 by 17.92 um) and 17.6 um in the east (21.94 by
# 27.45 um). A channel, 16.72 by 33.6 um with its island in the middle, reaches 18.8 um. The reach
# leaves about 1 um for an island to find free sites beside taps.
set reach 20.0

# The figures above must follow the plan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set macro [$db findMaster $macro_master]
set macro_width [expr {[$macro getWidth] / double($dbu)}]
set macro_height [expr {[$macro getHeight] / double($dbu)}]
lassign $core_area core_x1 core_y1 core_x2 core_y2
lassign $macro_halo halo_x halo_y
set macro_y [lindex $macro_slots 0 1]
set derived [list \
    west_region [list $core_x1 $core_y1 [lindex $macro_slots 4 0] [expr {$macro_y - $halo_y}]] \
    east_region [list [lindex $macro_slots 4 0] $core_y1 $core_x2 [lindex $keepout 1]] \
    channel_y [expr {$macro_y + $macro_height / 2}]]
set edges [list $core_x1]
foreach {left right} $macro_slots {
    lappend edges [lindex $left 0] [expr {[lindex $right 0] + $macro_width}]
}
lappend edges [lindex $keepout 0]
lappend derived channels [lmap {west east} $edges { list $west $east }]
foreach {name value} $derived {
    foreach stated [set $name] expected $value {
        if {[llength $stated] != [llength $expected]} {
            error "spares: $name is {[set $name]}, the plan gives {$value}"
        }
        foreach a $stated b $expected {
            if {abs($a - $b) > 0.001} {
                error "spares: $name is {[set $name]}, the plan gives {$value}"
            }
        }
    }
}

# ISLAND POINTS
# A region is cut into equal cells of about its pitch, and each cell's centre is an island point.
proc grid_points {region pitch} {
    lassign $region x1 y1 x2 y2
    set columns [expr {max(1, round(($x2 - $x1) / $pitch))}]
    set rows [expr {max(1, round(($y2 - $y1) / $pitch))}]
    set step_x [expr {($x2 - $x1) / $columns}]
    set step_y [expr {($y2 - $y1) / $rows}]
    puts [format "spares: %d by %d islands at %.2f by %.2f um in {%s}" $columns $rows $step_x $step_y $region]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list [expr {$x1 + ($column + 0.5) * $step_x}] [expr {$y1 + ($row + 0.5) * $step_y}]]
        }
    }
    return $points
}

set points [concat [grid_points $west_region $west_pitch] [grid_points $east_region $east_pitch]]
foreach channel $channels {
    lappend points [list [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}] $channel_y]
}

# ISLAND CONTENTS
# Two rows of cells around one tie-low cell, which drives the island's 32 data inputs. The tie-high cell's
# output stays open until a fix needs a constant one.
# Kind and number make the instance name; a flop's entry names its clock.
set island_rows {
    {{flop_0 SDFHx1 clk} {inv_0 INVx1} {inv_1 INVx2} {buf_0 BUFx2} {tie_0 TIELOx1} {buf_1 BUFx4}
     {aoi22_0 AOI22x1} {oai22_0 OAI22x1} {xor2_0 XOR2x1} {flop_1 SDFHx1 cfg_clk}}
    {{nand2_0 NAND2x1} {nor2_0 NOR2x1} {and2_0 AND2x2} {tiehi_0 TIEHIx1} {or2_0 OR2x2} {aoi21_0 AOI21x1}
     {oai21_0 OAI21x1} {xnor2_0 XNOR2x1}}
}
set threshold _ASAP7_75t_R
set row_widths {}
foreach cells $island_rows {
    set width 0
    foreach cell $cells {
        set master [$db findMaster [lindex $cell 1]$threshold]
        if {$master eq "NULL"} {
            error "spares: no master [lindex $cell 1]$threshold"
        }
        incr width [$master getWidth]
    }
    lappend row_widths $width
}

# CLOCK AND SCAN NETS
# cfg_clk is the output net of the configuration clock gate, whatever synthesis named it.
set clock_nets(clk) [[$block findBTerm clk] getNet]
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] u_cfg_clock_gate*]
if {[llength $gates] != 1} {
    error "spares: [llength $gates] instances named u_cfg_clock_gate*, one expected"
}
set clock_nets(cfg_clk) NULL
foreach pin [[$block findInst [lindex $gates 0]] getITerms] {
    if {[$pin isOutputSignal]} {
        set clock_nets(cfg_clk) [$pin getNet]
    }
}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {name net} [list clk $clock_nets(clk) cfg_clk $clock_nets(cfg_clk) scan_en $scan_enable] {
    if {$net eq "NULL"} {
        error "spares: no net for $name"
    }
}

# FREE SITES
# Rows are listed by height; taps, end caps and other fixed cells block the sites under them.
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [$row getSpacing]
    set row_height [[$row getSite] getHeight]
}
set row_origin [expr {round($core_y1 * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        continue
    }
    set box [$inst getBBox]
    set first_row [expr {[$box yMin] - ([$box yMin] - $row_origin) % $row_height}]
    for {set y $first_row} {$y < [$box yMax]} {incr y $row_height} {
        lappend blocked($y) [list [$box xMin] [$box xMax]]
    }
}

proc free_span {y x1 x2} {
    global rows blocked
    if {![info exists rows($y)]} {
        return 0
    }
    set inside 0
    foreach row $rows($y) {
        if {$x1 >= [lindex $row 0] && $x2 <= [lindex $row 1]} {
            set inside 1
        }
    }
    if {!$inside || ![info exists blocked($y)]} {
        return $inside
    }
    foreach span $blocked($y) {
        if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
            return 0
        }
    }
    return 1
}

# PLACEMENT AND CONNECTIONS
# Each island takes the free pair of rows nearest its point, on the sites' grid, with the database's
# status FIRM, which the DEF writes as FIXED. Gates and tie cells are held from resizing and removal,
# and so are the tie nets, or repair would buffer or remove them. The flops stay free of that hold,
# because the tree builder refuses a sink that is held.
set site_origin [expr {round($core_x1 * $dbu)}]
set steps {0}
for {set step 1} {$step <= round(6.0 * $dbu / $site_width)} {incr step} {
    lappend steps $step -$step
}

proc row_orient {y x} {
    global rows
    foreach row $rows($y) {
        if {$x >= [lindex $row 0] && $x < [lindex $row 1]} {
            return [lindex $row 2]
        }
    }
    error "spares: no row at $x, $y"
}

set spares 0
set centres {}
foreach point $points {
    set island [format i%02d [llength $centres]]
    lassign $point point_x point_y
    set centre_x [expr {round($point_x * $dbu)}]
    set centre_y [expr {round($point_y * $dbu)}]

    set best {}
    set best_distance inf
    set base_y [expr {$centre_y - ($centre_y - $row_origin) % $row_height}]
    for {set shift -4} {$shift <= 4} {incr shift} {
        set y [expr {$base_y + $shift * $row_height}]
        foreach step $steps {
            set x [expr {$centre_x + $step * $site_width}]
            set starts {}
            foreach width $row_widths offset {0 1} {
                set start [expr {$x - $width / 2}]
                set start [expr {$start - ($start - $site_origin) % $site_width}]
                if {![free_span [expr {$y + $offset * $row_height}] $start [expr {$start + $width}]]} {
                    break
                }
                lappend starts $start
            }
            set distance [expr {hypot($x - $centre_x, $y + $row_height - $centre_y)}]
            if {[llength $starts] == 2 && $distance < $best_distance} {
                set best [list $y $starts]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "spares: island $island finds no free rows near $point_x, $point_y um"
    }

    lassign $best y starts
    set cells_x 0
    set cells_y 0
    set count 0
    set tie NULL
    foreach cells $island_rows start $starts offset {0 1} {
        set row_y [expr {$y + $offset * $row_height}]
        set orient [row_orient $row_y $start]
        set insts {}
        foreach cell $cells {
            lassign $cell kind master clock
            set inst [odb::dbInst_create $block [$db findMaster $master$threshold] spare_${island}_$kind]
            $inst setOrient $orient
            $inst setLocation $start $row_y
            $inst setPlacementStatus FIRM
            set box [$inst getBBox]
            lappend blocked($row_y) [list [$box xMin] [$box xMax]]
            set cells_x [expr {$cells_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set cells_y [expr {$cells_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
            incr start [[$inst getMaster] getWidth]
            if {[string match tie_* $kind]} {
                set tie [odb::dbNet_create $block spare_${island}_low_[string range $kind 4 end]]
                [$inst findITerm L] connect $tie
            }
            lappend insts [list $inst $clock]
        }
        foreach entry $insts {
            lassign $entry inst clock
            foreach pin [$inst getITerms] {
                if {[$pin getSigType] ni {SIGNAL CLOCK} || [$pin isOutputSignal]} {
                    continue
                }
                switch [[$pin getMTerm] getName] {
                    CLK { $pin connect $clock_nets($clock) }
                    SE { $pin connect $scan_enable }
                    SI {}
                    default { $pin connect $tie }
                }
            }
            if {$clock eq ""} {
                $inst setDoNotTouch 1
            }
        }
        incr spares [llength $cells]
    }
    $tie setDoNotTouch 1
    set island_x [expr {$cells_x / $count / $dbu}]
    set island_y [expr {$cells_y / $count / $dbu}]
    lappend centres [list $island_x $island_y]
    puts [format "spares: %s at %.2f, %.2f um, %.2f um from its point" $island $island_x $island_y \
        [expr {hypot($island_x - $point_x, $island_y - $point_y)}]]
}
global_connect

# REACH
# Sites are sampled every micron along each row, with both ends of every row.
set farthest 0.0
set farthest_at {}
foreach y [array names rows] {
    foreach row $rows($y) {
        lassign $row x1 x2
        set samples [list $x1 $x2]
        for {set x $x1} {$x < $x2} {incr x $dbu} {
            lappend samples $x
        }
        foreach x $samples {
            set site_x [expr {$x / double($dbu)}]
            set site_y [expr {($y + $row_height / 2.0) / $dbu}]
            set nearest inf
            foreach centre $centres {
                set nearest [expr {min($nearest, hypot($site_x - [lindex $centre 0], $site_y - [lindex $centre 1]))}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set farthest_at [list $site_x $site_y]
            }
        }
    }
}
puts [format "spares: %d islands, %d cells; farthest row site %.1f um from an island, at %.1f, %.1f um (reach %.1f um)" \
    [llength $centres] $spares $farthest {*}$farthest_at $reach]
if {$farthest > $reach} {
    error "spares: a row site lies beyond the reach of every island"
}

write_db $::env(PNR_BUILD)/6_2_spares.odb
