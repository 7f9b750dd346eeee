source flow/setup.tcl
read_db $::env(PNR_BUILD)/6_3_scan.odb
source $::env(PNR_BUILD)/plan.tcl

# CONSTRAINTS AND LIMITS
read_sdc $::env(PNR_SDC)
source $::env(PNR_RC)
set list_file [open $::env(PNR_DONT_USE)]
set_dont_use [lsearch -all -inline -not -regexp [split [read $list_file] \n] {^\s*(#|$)}]
close $list_file
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[file exists tools/hooks/place.tcl]} {
    source tools/hooks/place.tcl
}

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -skip_initial_place -density $place_density

# REVISION PAIRS
# Each REVISION bit comes from a TIEHI and a TIELO cell (u_regs.g_revision[b].u_bit.u_high and u_low).
# The bit's net is on the cell of the release's value and the other output is left open, so that a
# metal-only release can move the net over on M1 to M3. Cells and nets are held from here on, so that
# repair neither removes, resizes nor buffers them, nor gives a load a tie cell of its own. They are held
# only after the global placement, because held before it they led the timing-driven placement to a
# different result with 46 ps less setup slack.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision_bits 16
set revision_registers {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_regs\.g_revision\[(\d+)\]\.u_bit\.u_(high|low)$} $name -> bit side]} {
        set tie_cell($bit,$side) $inst
    } elseif {[regexp {^u_axi_slave\.s_axi_rdata\[(\d+)\]} $name -> bit]
              && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend read_register($bit) $inst
    }
}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    foreach side {high low} {
        if {![info exists tie_cell($bit,$side)]} {
            error "place: no tie cell u_regs.g_revision\[$bit\].u_bit.u_$side"
        }
        $tie_cell($bit,$side) setDoNotTouch 1
        foreach pin [$tie_cell($bit,$side) getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                [$pin getNet] setDoNotTouch 1
            }
        }
    }
    if {![info exists read_register($bit)] || [llength $read_register($bit)] != 1} {
        error "place: no single read data register u_axi_slave.s_axi_rdata\[$bit\]"
    }
    lappend revision_registers $read_register($bit)
}

# REPAIR AND LEGAL PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement

# REVISION PAIR PLACES
# After legalization each pair takes the free sites nearest its bit's read data register, TIEHI west of
# TIELO and abutted in one row, and is fixed there. The reach is the plan's.
set revision_reach 3.0
set pair_width [expr {[[$tie_cell(0,high) getMaster] getWidth] + [[$tie_cell(0,low) getMaster] getWidth]}]
set reach [expr {round($revision_reach * $dbu)}]
set window_x1 inf
set window_y1 inf
set window_x2 -inf
set window_y2 -inf
foreach register $revision_registers {
    set box [$register getBBox]
    set window_x1 [expr {min($window_x1, [$box xMin] - 2 * $reach)}]
    set window_y1 [expr {min($window_y1, [$box yMin] - 2 * $reach)}]
    set window_x2 [expr {max($window_x2, [$box xMax] + 2 * $reach)}]
    set window_y2 [expr {max($window_y2, [$box yMax] + 2 * $reach)}]
}

foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
    set row_height [[$row getSite] getHeight]
}
set ties [lmap key [array names tie_cell] { set tie_cell($key) }]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE" || $inst in $ties || [$box xMax] < $window_x1 || [$box xMin] > $window_x2
        || [$box yMax] < $window_y1 || [$box yMin] > $window_y2} {
        continue
    }
    foreach y [array names rows] {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
}

proc pair_start {y x1 x2} {
    global rows taken
    if {![info exists rows($y)]} {
        return {}
    }
    foreach row $rows($y) {
        lassign $row row_x1 row_x2 orient
        if {$x1 < $row_x1 || $x2 > $row_x2} {
            continue
        }
        if {[info exists taken($y)]} {
            foreach span $taken($y) {
                if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
                    return {}
                }
            }
        }
        return $orient
    }
    return {}
}

file mkdir $::env(PNR_BUILD)/reports
set report [open $::env(PNR_BUILD)/reports/7_place_revision.rpt w]
puts $report "bit  pair (um)           register (um)       distance (um)"
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set register [lindex $revision_registers $bit]
    set box [$register getBBox]
    set register_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set register_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set candidates {}
    foreach y [array names rows] {
        if {abs($y + $row_height / 2.0 - $register_y) > $reach} {
            continue
        }
        foreach row $rows($y) {
            lassign $row row_x1 row_x2 orient site
            set first [expr {$row_x1 + int(ceil(($register_x - $reach - $pair_width / 2.0 - $row_x1) / $site)) * $site}]
            for {set x [expr {max($first, $row_x1)}]} {$x + $pair_width / 2.0 <= $register_x + $reach} {incr x $site} {
                set distance [expr {hypot($x + $pair_width / 2.0 - $register_x, $y + $row_height / 2.0 - $register_y)}]
                if {$distance <= $reach} {
                    lappend candidates [list $distance $x $y]
                }
            }
        }
    }
    set placed 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance x y
        set orient [pair_start $y $x [expr {$x + $pair_width}]]
        if {$orient eq ""} {
            continue
        }
        foreach side {high low} {
            set inst $tie_cell($bit,$side)
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
        }
        lappend taken($y) [list [expr {$x - $pair_width}] $x]
        set line [format "%3d  %8.3f %8.3f   %8.3f %8.3f   %6.2f" $bit [expr {($x - $pair_width / 2.0) / $dbu}] \
            [expr {($y + $row_height / 2.0) / $dbu}] [expr {$register_x / $dbu}] [expr {$register_y / $dbu}] \
            [expr {$distance / $dbu}]]
        puts $report $line
        puts "revision: $line"
        set placed 1
        break
    }
    if {!$placed} {
        error "place: no free sites within $revision_reach um of u_axi_slave.s_axi_rdata\[$bit\] for its revision pair"
    }
}
close $report

check_placement -verbose
global_connect

write_db $::env(PNR_BUILD)/7_place.odb
write_def $::env(PNR_BUILD)/7_place.def
write_verilog $::env(PNR_PLACED_NETLIST)

# REPORTS
# The functional mode's case on scan_en is added to the flow's constraints for the reports.
set reports $::env(PNR_BUILD)/reports
file mkdir $reports
foreach sdc $::env(PNR_FUNC_SDC) {
    read_sdc $sdc
}
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $reports/7_place_timing.rpt
report_tns -max -digits 1 >> $reports/7_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format summary \
    >> $reports/7_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/7_place_timing.rpt
set summary [open $reports/7_place_electrical.rpt w]
puts $summary "slew, capacitance and fanout limits, violators only:"
close $summary
tee -append -file $reports/7_place_electrical.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# utilization over the core less the keep-out
# The figure is judged without the spare cells; the one with them is given beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
        continue
    }
    switch [$master getType] {
        CORE { set cell_area [expr {$cell_area + $area}] }
        BLOCK { set macro_area [expr {$macro_area + $area}] }
    }
}
lassign $core_area core_x1 core_y1 core_x2 core_y2
lassign $keepout keepout_x1 keepout_y1
set free_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - ($core_x2 - $keepout_x1) * ($core_y2 - $keepout_y1)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $free_area}]
set summary [open $reports/7_place_utilization.rpt w]
puts $summary [format "cells %.1f um2, macros %.1f um2, core less keep-out %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area $free_area $utilization]
puts $summary [format "with %d spare cells of %.1f um2: utilization %.2f%%" $spares $spare_area \
    [expr {$utilization + 100 * $spare_area / $free_area}]]
close $summary

# congestion estimate
file delete $reports/7_place_congestion_spots.rpt
tee -file $reports/7_place_congestion.rpt {
    global_route -allow_congestion -verbose -congestion_report_file $reports/7_place_congestion_spots.rpt
}
