# STAGE REPORT
proc stage_report {stage {scenes {slow fast}}} {
    set reports $::env(PNR_BUILD)/reports
    file mkdir $reports
    set timing $reports/${stage}_timing.rpt
    set summary [open $timing w]
    foreach corner $scenes {
        foreach {side label} {max setup min hold} {
            set line [format "%s %s: worst slack %.1f, total negative slack %.1f" $corner $label \
                [sta::worst_slack -$side -scene $corner] [sta::total_negative_slack -$side -scene $corner]]
            puts $summary $line
            puts "$stage: $line"
        }
    }
    close $summary
    foreach corner $scenes {
        foreach side {max min} {
            tee -append -quiet -file $timing [list report_checks -path_delay $side -scenes $corner \
                -group_path_count 10 -endpoint_path_count 1 -format end]
        }
    }
    foreach corner $scenes {
        set side [expr {[string match *fast $corner] ? "min" : "max"}]
        tee -append -quiet -file $timing [list report_checks -path_delay $side -scenes $corner -group_path_count 2 \
            -fields {fanout cap slew} -digits 1]
    }
    tee -append -file $timing {report_clock_skew -digits 1}
    tee -append -file $timing {report_clock_latency -digits 1}

    set electrical $reports/${stage}_electrical.rpt
    set summary [open $electrical w]
    puts $summary "slew, capacitance and fanout limits, violators only:"
    close $summary
    tee -append -quiet -file $electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}

    # CELLS AND AREA
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set buffers 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {^BUFx} [$master getName]]} {
            incr buffers
        }
    }
    set summary [open $reports/${stage}_size.rpt w]
    puts $summary [format "cells %d (buffers %d), cell area %.1f um2, without fill, taps and decap" \
        $cells $buffers $area]
    close $summary
    puts [format "%s: cells %d (buffers %d), cell area %.1f um2" $stage $cells $buffers $area]
}
