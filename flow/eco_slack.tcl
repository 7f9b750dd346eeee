source flow/slack.tcl

# ECO NETS
# The worst setup and hold path through each net of the bound, over every path group. A net without a
# timed path (a tie net, or scan enable held by a mode) reads as a dash.
set channel [open $::env(SLACK_NETS)]
set names [lsearch -all -inline -not [lmap line [split [read $channel] \n] { string trim $line }] {}]
close $channel
set out [open $::env(SLACK_NET_REPORT) w]
puts $out [join {net setup_ps setup_endpoint hold_ps hold_endpoint} \t]
foreach name $names {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        set net [get_nets -quiet [string map {\\ {}} $name]]
    }
    if {![llength $net]} {
        error "eco slack: net $name of the bound is not in the timing graph"
    }
    set row [list $name]
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -through $net -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} {
            lappend row - -
        } else {
            lappend row [format %.1f [lindex $worst 0]] [lindex $worst 1]
        }
    }
    puts $out [join $row \t]
}
close $out
puts "eco slack: [llength $names] nets of the bound timed"
