# ARGUMENTS
set options [dict create -include {} -threads 8 -clock_gating off -clock_gate ICGx1_ASAP7_75t_R -clock_gate_min_bits 4]
foreach {key value} $argv {
    if {![string match -* $key]} { error "synth.tcl: expected an option, found '$key'" }
    dict set options $key $value
}
foreach key {-top -files -liberty -macro_liberty -lef -dont_use -sdc -sdc_dir -out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
proc lines {path} {
    set handle [open $path]
    set words [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    return $words
}
set out [dict get $options -out]
file mkdir $out

# LIBRARIES
set_thread_count [dict get $options -threads]
read_liberty {*}[lines [dict get $options -liberty]]
read_liberty [dict get $options -macro_liberty]
read_lef {*}[lines [dict get $options -lef]]
set_dont_use [lines [dict get $options -dont_use]]

# DESIGN
# The snapshot macro's simulation model may stand among the sources; its Liberty view is the one to map.
set macro [file rootname [file tail [dict get $options -macro_liberty]]]
set blackboxes {}
foreach source [dict get $options -files] {
    set handle [open $source]
    if {[regexp "\\mmodule\\s+$macro\\M" [read $handle]]} { set blackboxes [list -blackbox $macro] }
    close $handle
}
set includes {}
foreach folder [dict get $options -include] { lappend includes -include $folder }
read_rtl -top [dict get $options -top] {*}$includes {*}$blackboxes {*}[dict get $options -files]

# REGISTERS
# Registers keep the names and polarity of the RTL, also where they are constant or equal to another,
# so that the sign-off's register-by-register comparison with the RTL pairs every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Registers with a load enable may get an inferred gate of the approved RVT cell. A gate draws about
# 0.56 uW and shuts about 1.19 uW of clock a clk flop in each idle cycle, so it pays from 0.56 / (1.19
# (1 - duty)) bits. The busiest load enables are high in 88% of the cycles (the bank's accumulators),
# where that is 3.9 bits, so no group under 4 bits gets a gate.
set gating [dict get $options -clock_gating]
if {$gating ni {on off}} { error "synth.tcl: -clock_gating is on or off, not '$gating'" }
if {$gating eq "on"} {
    set_clock_gating -cells [dict get $options -clock_gate] -min_bits [dict get $options -clock_gate_min_bits]
}

# CONSTRAINTS
foreach sdc [dict get $options -sdc] {
    read_sdc -read_dir [dict get $options -sdc_dir] $sdc
}

# Port budgets count from the mean clock arrival at the registers, which the balanced tree makes one
# time for every register, so the design is built for ideal clocks.
set_clock_latency 0 [all_clocks]

# Paths lose time in placement that the estimate does not see, so synthesis builds with a late derate 5%
# above the sign-off's.
set_timing_derate -late 1.10 -cell_delay

# SYNTHESIS
synthesize -effort high -stages $out/stages

# REPORTS
# Reports time with the sign-off's derate.
set_timing_derate -late 1.05 -cell_delay
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 50 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_self_check > $out/self_check.txt

# UNITS
# The netlist is flat, and only registers keep the name of their unit (u_coef_bank.product_registers[3]).
# Every other cell is counted in the unit whose register inputs and outputs it feeds most often.
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] == 1} { return nle }
    return [lindex $parts 0]
}

set endpoints [concat [all_registers -data_pins] [all_outputs]]
foreach endpoint $endpoints {
    set name [get_full_name $endpoint]
    set unit [expr {[get_property $endpoint is_port] ? "nle" : [unit_of [string range $name 0 [string last / $name]-1]]}]
    foreach cell [get_fanin -to $endpoint -only_cells] {
        dict incr votes([get_full_name $cell]) $unit
    }
    set slack [get_property $endpoint slack_max]
    if {$slack >= 1e29} continue
    incr failing($unit) [expr {$slack < 0}]
    if {![info exists worst_slack($unit)] || $slack < $worst_slack($unit)} {
        set worst_slack($unit) $slack
        set worst_endpoint($unit) $endpoint
    }
}

foreach cell [all_registers -cells] {
    set register([get_full_name $cell]) 1
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit [unit_of $name]
    if {![info exists register($name)] && [info exists votes($name)]} {
        set best 0
        foreach candidate [lsort [dict keys $votes($name)]] {
            if {[dict get $votes($name) $candidate] > $best} {
                set best [dict get $votes($name) $candidate]
                set unit $candidate
            }
        }
    }
    incr cell_count($unit)
    incr slvt_count($unit) [string match *_SL [get_property $cell ref_name]]
    set area [get_property $cell area]
    set cell_area($unit) [expr {[info exists cell_area($unit)] ? $cell_area($unit) + $area : $area}]
}

set table [open $out/units.txt w]
puts $table [format "%-20s %8s %10s %6s %12s %8s  %s" unit cells area_um2 slvt_% ideal_wns_ps failing \
    "worst endpoint (ideal clocks, before layout buffers)"]
foreach unit [lsort [array names cell_count]] {
    set slack -
    set endpoint -
    if {[info exists worst_slack($unit)]} {
        set slack [format %.1f $worst_slack($unit)]
        set endpoint [get_full_name $worst_endpoint($unit)]
    }
    puts $table [format "%-20s %8d %10.1f %6.1f %12s %8d  %s" $unit $cell_count($unit) $cell_area($unit) \
        [expr {100.0 * $slvt_count($unit) / $cell_count($unit)}] $slack \
        [expr {[info exists failing($unit)] ? $failing($unit) : 0}] $endpoint]
}
close $table

set paths [open $out/unit_paths.txt w]
close $paths
foreach unit [lsort [array names worst_endpoint]] {
    report_checks -path_count 1 -to $worst_endpoint($unit) >> $out/unit_paths.txt
}

# NETLIST AND REFERENCE
write_netlist -flat $out/nle.synth.v
write_register_record -flat $out/registers.tsv
write_reference -findings $out/reference.findings $out/reference.v
