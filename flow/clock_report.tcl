set_thread_count 8

# LIBRARIES AND LAYOUT
# One corner a session, so that each register's arrival is that corner's alone.
foreach lib $::env(CLOCK_REPORT_LIBS) {
    read_liberty $lib
}
read_lef $::env(PNR_TECH_LEF)
foreach lef [concat $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(CLOCK_REPORT_LAYOUT)

# PARASITICS
# The routed layout's SPEF file, or estimates from the placement.
source $::env(PNR_RC)
set parasitics $::env(CLOCK_REPORT_PARASITICS)
if {$parasitics eq "estimate"} {
    estimate_parasitics -placement
} else {
    read_spef $parasitics
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)

# ARRIVALS
# A register's arrival is midway between its early and late clock arrival, as the port budgets count it.
# Clock gates and macros are no registers of the tree.
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        if {[regexp {^ICG} [get_property [get_property $cell liberty_cell] name]]} {
            continue
        }
        dict set arrivals [get_full_name $cell] [list [midway $pin] [get_property $pin slew_max_rise]]
    }
    return $arrivals
}

proc register_names {pins} {
    lsort -unique [lmap pin $pins { get_full_name [get_cells -of_objects $pin] }]
}

# A register behind the configuration gate is reached by clk too, and counts under cfg_clk alone.
set clocks [dict create]
set configuration [clock_arrivals cfg_clk]
dict set clocks clk [dict remove [clock_arrivals clk] {*}[dict keys $configuration]]
dict set clocks cfg_clk $configuration

set groups [dict create]
dict set groups "FFE inputs" [register_names [get_fanout -from [get_ports ffe_*] -endpoints_only -flat]]
dict set groups "FEC outputs" [register_names [get_fanin -to [get_ports fec_*] -startpoints_only -flat]]
dict set groups "AXI inputs" [register_names [get_fanout -from [get_ports -filter "direction == input" s_axi_*] \
    -endpoints_only -flat]]
dict set groups "AXI outputs" [register_names [get_fanin -to [get_ports -filter "direction == output" s_axi_*] \
    -startpoints_only -flat]]
dict set groups "cfg_clk_en" [register_names [get_fanout -from [get_ports cfg_clk_en] -endpoints_only -flat]]

# REPORT
# Each row gives the count, mean, earliest, latest and spread of its arrivals, and the largest distance
# of one of them from the mean of its clock.
proc report_row {group clock times mean} {
    if {![llength $times]} {
        error "clock report: no arrivals for $group on $clock"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set off [expr {max($high - $mean, $mean - $low)}]
    puts [format "%-12s %-8s %6d %8.1f %8.1f %8.1f %8.1f %10.1f" $group $clock [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}] $off]
    return $off
}

puts [format "clock arrival at the registers, corner %s, in ps; port registers against the mean of their clock" \
    $::env(CLOCK_REPORT_CORNER)]
puts [format "%-12s %-8s %6s %8s %8s %8s %8s %10s" group clock count mean min max spread "off mean"]

set means [dict create]
dict for {clock arrivals} $clocks {
    set times [lmap {name entry} $arrivals { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / max(1, [llength $times])}]
    dict set means $clock $mean
    report_row all $clock $times $mean
}

# The macros' read and write clocks, behind their clock gates, against the mean of clk.
report_row "macro pins" clk [lmap pin [get_pins {*/rclk */wclk}] { midway $pin }] [dict get $means clk]

set worst 0.0
dict for {group names} $groups {
    set found 0
    foreach clock [dict keys $clocks] {
        set times {}
        foreach name $names {
            if {[dict exists $clocks $clock $name]} {
                lappend times [lindex [dict get $clocks $clock $name] 0]
            }
        }
        if {[llength $times]} {
            set worst [expr {max($worst, [report_row $group $clock $times [dict get $means $clock]])}]
            set found 1
        }
    }
    if {!$found} {
        error "clock report: no registers behind the $group"
    }
}

set slews [concat {*}[lmap {clock arrivals} $clocks { lmap {name entry} $arrivals { lindex $entry 1 } }]]
puts [format "largest clock slew at a register pin: %.1f ps" [tcl::mathfunc::max {*}$slews]]
puts [format "largest port register offset from its clock's mean: %.1f ps (5%% of the period: %.1f ps)" \
    $worst [expr {0.05 * 941}]]
