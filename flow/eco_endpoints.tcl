# LAYOUT AND PARASITICS
foreach lef $::env(ENDPOINT_LEFS) {
    read_lef $lef
}
read_def $::env(ENDPOINT_DEF)
foreach lib $::env(ENDPOINT_LIBS) {
    read_liberty $lib
}
read_spef $::env(ENDPOINT_PARASITICS)

# CONSTRAINTS
# Functional mode at SS, read after the parasitics with the tree built, as flow/slack.tcl reads it.
set ::clock_tree_built 1
foreach sdc $::env(ENDPOINT_SDC) {
    read_sdc $sdc
}

# NETS
set nets {}
foreach list_file $::env(ENDPOINT_NET_LISTS) {
    set channel [open $list_file]
    foreach name [split [read $channel] \n] {
        set name [string trim $name]
        if {$name ne "" && [lsearch -exact $nets $name] < 0} {
            lappend nets $name
        }
    }
    close $channel
}
if {[llength $nets] == 0} {
    error "eco endpoints: the net lists name no net"
}

# SLACK THROUGH EACH NET
# Every endpoint that a net feeds, with the slack of its worst path through the listed nets.
set goal $::env(ENDPOINT_GOAL)
set worst [dict create]
set pins [dict create]
set feeders [dict create]
set lines {}
set new_nets 0
set untimed 0
foreach name $nets {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] != 1} {
        lappend lines [format "net %-40s not in the 2.0 layout" $name]
        incr new_nets
        continue
    }
    set ends [find_timing_paths -through $net -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        lappend lines [format "net %-40s no timed path" $name]
        incr untimed
        continue
    }
    set least ""
    foreach path_end $ends {
        set endpoint [get_full_name [$path_end pin]]
        dict set pins $endpoint [$path_end pin]
        set slack [get_property $path_end slack]
        if {$least eq "" || $slack < $least} {
            set least $slack
        }
        if {![dict exists $worst $endpoint] || $slack < [dict get $worst $endpoint]} {
            dict set worst $endpoint $slack
        }
        dict lappend feeders $endpoint $name
    }
    lappend lines [format "net %-40s %5d endpoints, worst %8.1f ps" $name [llength $ends] $least]
}
if {[dict size $worst] == 0} {
    error "eco endpoints: no listed net has a timed path"
}

# ENDPOINT SLACK
# An endpoint's own worst path may come from elsewhere; the goal is read against the lower of the two.
set through $worst
dict for {endpoint pin} $pins {
    set own [get_property [find_timing_paths -to $pin -path_delay max -endpoint_path_count 1] slack]
    if {$own < [dict get $worst $endpoint]} {
        dict set worst $endpoint $own
    }
}

# REPORT
set channel [open $::env(ENDPOINT_REPORT) w]
set misses 0
set endpoints [lsort -real -stride 2 -index 1 $worst]
foreach {endpoint slack} $endpoints {
    if {$slack < $goal} {
        incr misses
    }
}
set summary [format "eco endpoints: %d endpoints fed by %d nets, worst %.1f ps, %d below the %+.0f ps goal; %d nets\
    new, %d without a timed path" [dict size $worst] [expr {[llength $nets] - $new_nets - $untimed}] \
    [lindex $endpoints 1] $misses $goal $new_nets $untimed]
puts $channel $summary
puts $channel ""
puts $channel [format "%-60s %9s %9s       %s" endpoint "slack ps" "through" "nets"]
foreach {endpoint slack} $endpoints {
    set mark [expr {$slack < $goal ? "MISS" : ""}]
    puts $channel [format "%-60s %9.1f %9.1f  %-4s %s" $endpoint $slack [dict get $through $endpoint] $mark \
        [lsort -unique [dict get $feeders $endpoint]]]
}
puts $channel ""
foreach line $lines {
    puts $channel $line
}
close $channel
puts $summary

if {$misses > 0} {
    foreach {endpoint slack} [lrange $endpoints 0 [expr {2 * min($misses, 5) - 1}]] {
        puts [format "eco endpoints: MISS %s %.1f ps" $endpoint $slack]
    }
    exit 1
}
