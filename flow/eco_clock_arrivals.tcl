set_thread_count 4

# LIBRARIES AND LAYOUT
# One corner a session, so that every arrival is that corner's alone.
foreach lib $::env(ARRIVALS_LIBS) {
    read_liberty $lib
}
read_lef $::env(PNR_TECH_LEF)
foreach lef [concat $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ARRIVALS_LAYOUT)

# PARASITICS
source $::env(PNR_RC)
read_spef $::env(ARRIVALS_PARASITICS)

# CONSTRAINTS
set ::clock_tree_built 1
foreach sdc $::env(ARRIVALS_SDC) {
    read_sdc $sdc
}

# SINKS
# The tree is followed from each clock port through buffers, inverters and clock gates. Every other
# clock pin that it reaches is a sink, and so is the clock pin of each gate on the way.
proc passes_clock {cell} {
    set master [get_lib_cells -of_objects $cell]
    expr {[get_property $master is_buffer] || [get_property $master is_inverter]
          || [string match ICG* [get_name $master]]}
}

# A port's net goes by the port's name, and get_nets -of_objects finds none for a port.
proc clock_net {driver} {
    set name [get_full_name $driver]
    if {[llength [get_ports -quiet $name]]} {
        return [get_nets $name]
    }
    return [get_nets -of_objects $driver]
}

set sinks [dict create]
set frontier [concat {*}[lmap clock [all_clocks] { get_property $clock sources }]]
set seen [dict create]
while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
        foreach pin [get_pins -of_objects [clock_net $driver] -filter "direction == input"] {
            set name [get_full_name $pin]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set cell [get_cells -of_objects $pin]
            if {[passes_clock $cell]} {
                lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                if {![string match ICG* [get_name [get_lib_cells -of_objects $cell]]]} {
                    continue
                }
            }
            dict set sinks $name $pin
        }
    }
    set frontier $next
}
if {![dict size $sinks]} {
    error "clock arrivals: no clock sink found in $::env(ARRIVALS_LAYOUT)"
}

# ARRIVALS
set corner $::env(ARRIVALS_CORNER)
set out [open $::env(ARRIVALS_OUT) w]
puts $out [join {pin clocks corner arrival_max_rise_ps arrival_min_rise_ps slew_max_rise_ps} "\t"]
foreach name [lsort [dict keys $sinks]] {
    set pin [dict get $sinks $name]
    set latest [get_property $pin arrival_max_rise]
    set earliest [get_property $pin arrival_min_rise]
    if {![string is double -strict $latest] || ![string is double -strict $earliest]} {
        error "clock arrivals: $name has no rise arrival"
    }
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
    puts $out [join [list $name [join $clocks ,] $corner \
        [format %.3f $latest] [format %.3f $earliest] [format %.3f [get_property $pin slew_max_rise]]] "\t"]
}
close $out
puts "clock arrivals: [dict size $sinks] sinks at corner $corner written to $::env(ARRIVALS_OUT)"
