# LAYOUT
# The held-wire route needs a session that began from a DEF, so the ECO's stages pass DEF files on.
foreach lef [concat $::env(PNR_TECH_LEF) $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set eco_build $::env(ECO_BUILD)
set patch_dir $::env(ECO_PATCH_DIR)

# START STATE
proc cell_states {block} {
    set states {}
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $states
}

proc pin_nets {block} {
    set pins {}
    foreach inst [$block getInsts] {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            dict set pins [list [$inst getName] [[$pin getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    foreach port [$block getBTerms] {
        dict set pins [list PIN [$port getName]] [[$port getNet] getName]
    }
    return $pins
}

set start_cells [cell_states $block]
set start_pins [pin_nets $block]
set start_nets [llength [$block getNets]]

# PATCH
source $patch_dir/patch.tcl
set block [ord::get_db_block]

# BASE LAYERS
# Every cell keeps its master, place, orientation and status, and none is added or removed.
set cells [cell_states $block]
set faults {}
dict for {name state} $start_cells {
    if {![dict exists $cells $name]} {
        lappend faults "$name removed"
    } elseif {[dict get $cells $name] ne $state} {
        lappend faults "$name changed from {$state} to {[dict get $cells $name]}"
    }
}
dict for {name state} $cells {
    if {![dict exists $start_cells $name]} {
        lappend faults "$name added as {$state}"
    }
}
if {[llength $faults]} {
    foreach fault [lrange $faults 0 9] {
        puts "eco patch: cell $fault"
    }
    error "eco patch: [llength $faults] cells differ from the start layout, first [lindex $faults 0]"
}
puts "eco patch: [dict size $cells] cells, each with the start's master, place and orientation"

# PINS
# Every pin whose net changed is listed for the route, and its old and new nets must be in the patch's
# list of changed nets, or a stale wire would stay on a pin that its net no longer reaches.
proc read_names {path} {
    set names {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne ""} {
            dict set names $line 1
        }
    }
    close $channel
    return $names
}

set listed [read_names $patch_dir/changed_nets.txt]
set pins [pin_nets $block]
set changed {}
set unlisted {}
dict for {pin net} $pins {
    set start_net [expr {[dict exists $start_pins $pin] ? [dict get $start_pins $pin] : ""}]
    if {$net eq $start_net} {
        continue
    }
    if {[lindex $pin 0] eq "PIN"} {
        error "eco patch: port [lindex $pin 1] moved from net $start_net to $net"
    }
    lappend changed [list {*}$pin [expr {$start_net eq "" ? "-" : $start_net}] [expr {$net eq "" ? "-" : $net}]]
    foreach name [list $start_net $net] {
        if {$name ne "" && ![dict exists $listed $name]} {
            dict set unlisted $name 1
        }
    }
}
if {[dict size $unlisted]} {
    error "eco patch: nets whose pins changed are missing from changed_nets.txt: [join [dict keys $unlisted] {, }]"
}
if {![llength $changed]} {
    error "eco patch: the patch changed no pin"
}
set channel [open $eco_build/1_patch_pins.txt w]
puts $channel [join {instance pin start_net patched_net} \t]
foreach row [lsort $changed] {
    puts $channel [join $row \t]
}
close $channel
puts "eco patch: [llength $changed] pins changed their net, [expr {[llength [$block getNets]] - $start_nets}] nets\
    added; every net on them is in changed_nets.txt"

write_db $eco_build/1_patch.odb
write_def $eco_build/1_patch.def
