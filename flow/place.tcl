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

# REPAIR AND LEGAL PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement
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
