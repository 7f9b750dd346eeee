source flow/corners.tcl
source flow/reports.tcl
read_db $::env(PNR_BUILD)/8_cts.odb
source $::env(PNR_BUILD)/plan.tcl

# CONSTRAINTS AND LIMITS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PNR_RC)
set list_file [open $::env(PNR_DONT_USE)]
set_dont_use [lsearch -all -inline -not -regexp [split [read $list_file] \n] {^\s*(#|$)}]
close $list_file
set_routing_layers -signal $signal_layers -clock $clock_layers

if {[file exists tools/hooks/route.tcl]} {
    source tools/hooks/route.tcl
}

# MACRO PIN COLUMNS
# A via dropped into a macro's M4 pin takes an M4 end that reaches the macro's supply stripes, 0.024 um
# further in. M5 is closed over the pin column inside each macro, so every pin is left on M4.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set column [expr {round(0.06 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pin_x {}
    foreach pin [$inst getITerms] {
        if {[$pin getSigType] eq "SIGNAL"} {
            lappend pin_x [[$pin getBBox] xMin] [[$pin getBBox] xMax]
        }
    }
    if {[tcl::mathfunc::min {*}$pin_x] == [$box xMin]} {
        set x1 [$box xMin]
        set x2 [expr {[$box xMin] + $column}]
    } else {
        set x1 [expr {[$box xMax] - $column}]
        set x2 [$box xMax]
    }
    odb::dbObstruction_create $block [$tech findLayer M5] $x1 [$box yMin] $x2 [$box yMax]
}

# GLOBAL ROUTE
set reports $::env(PNR_BUILD)/reports
file mkdir $reports
file delete $reports/9_route_congestion_spots.rpt
tee -file $reports/9_route_congestion.rpt {
    global_route -verbose -congestion_report_file $reports/9_route_congestion_spots.rpt
}
estimate_parasitics -global_routing
stage_report 9_global_route

# REPAIR ON GLOBAL ROUTES
# Setup below its margin and a hold miss are repaired here, hold without a margin, since the margin was
# bought after the tree. The routes of the changed nets are made again before detailed routing.
set setup_margin $::env(REPAIR_SETUP_MARGIN)
if {[sta::worst_slack -max] < $setup_margin || [sta::worst_slack -min] < 0} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin 0
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    stage_report 9_global_route_repaired
}

# DETAILED ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/9_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer

# ANTENNAS
# The kit's LEF states no antenna rules, so this finds nothing unless the rules change.
set antennas [check_antennas -report_file $reports/9_route_antenna.rpt]
if {$antennas > 0} {
    error "route: $antennas antenna violations"
}

# The layout is timed outside this session, on the sign-off's extraction.
write_db $::env(PNR_BUILD)/9_route.odb
write_def $::env(PNR_BUILD)/9_route.def
