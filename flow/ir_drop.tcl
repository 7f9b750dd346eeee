set_thread_count 8

# LIBRARIES AND LAYOUT
foreach lib $::env(PNR_TYPICAL_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PNR_RC)
read_spef $::env(IR_SPEF)

# The platform gives M8 and M9 no resistance; they take sign-off's value.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ACTIVITY
# Every net but the clocks toggles at the given rate per core cycle: 0.5 is the most that a net of
# random data reaches without glitches. The timer's own propagation from the inputs counts glitches
# through the adders, at up to dozens of edges a cycle.
set activity $::env(IR_ACTIVITY)
if {[string is double -strict $activity]} {
    set_power_activity -global -activity $activity
} elseif {$activity ne "propagated"} {
    error "ir drop: IR_ACTIVITY is $activity, neither a rate nor propagated"
}

# POWER
# Each macro counts its own power and the specification's 1.5 mW on top.
set reports $::env(PNR_BUILD)/reports
file mkdir $reports
tee -file $reports/ir_power.rpt {report_power}
set macro_power 1.5e-3
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getName]
    tee -variable text -quiet [list report_power -instances [get_cells $macro] -digits 6]
    set number {[-+0-9.e]+}
    if {![regexp -line "^\\s*$number\\s+$number\\s+$number\\s+($number)\\s+\\S+\\s*\$" $text -> own]} {
        error "ir drop: no power read for $macro"
    }
    set_pdnsim_inst_power -inst $macro -power [expr {$own + $macro_power}]
}

# DROP
# The supply enters over the block pins on their highest layer, the M9 straps, along their whole length.
set summary [open $reports/ir_drop.rpt w]
puts $summary "static drop at the typical corner, activity $activity, fed over the M9 straps"
foreach net {VDD VSS} {
    tee -variable text [list analyze_power_grid -net $net -voltage_file $reports/ir_${net}_voltage.csv]
    puts $summary $text
}
close $summary
