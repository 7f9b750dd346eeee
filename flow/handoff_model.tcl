source flow/setup.tcl
read_db $::env(HANDOFF_DATABASE)
set corner $::env(HANDOFF_CORNER)

# CONSTRAINTS AND PARASITICS
# This session has only one corner's Liberty loaded, or every view would get the slow corner's
# clock-to-output delays. Its constraints have no set_driving_cell, which would count the clock port's
# driver into every arc. The SPEF is read after them, because a load set after a SPEF is timed wrongly
# until the SPEF is read again.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_DIR)/nle.spef

# SLACK AT THIS CORNER
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
# The model is written beside its final name and takes that name once its arcs are derated.
set model $::env(HANDOFF_DIR)/nle_$corner.lib
write_timing_model -library_name nle_$corner -cell_name nle $model.part

# DERATES OF THE DELAY ARCS
# write_timing_model derates the setup and hold checks at the inputs but writes every delay arc (clock to
# output and the clock tree) at nominal delay. Those tables are scaled here by the constraints' late
# derate, and the early arcs (the groups with an sdf_cond, and the shortest clock tree) by the early one.
# The scaling is exact because cells and nets carry the same derate and no output is driven from a macro.
set derates {}
set channel [open $::env(HANDOFF_SDC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> side value kind]} {
        dict set derates $side $kind $value
    }
}
close $channel
foreach side {early late} {
    if {![dict exists $derates $side cell] || [dict get $derates $side cell] != [dict get $derates $side net]} {
        error "handoff: the constraints need one $side derate for cells and nets: $derates"
    }
}

set channel [open $model.part]
set lines [split [read $channel] \n]
close $channel
set scaled {}
set group {}
set tables 0
foreach line $lines {
    if {[regexp {^      timing\(\) \{$} $line]} {
        set group [list $line]
        continue
    }
    if {![llength $group]} {
        lappend scaled $line
        continue
    }
    lappend group $line
    if {$line ne "      \}"} {
        continue
    }
    set side late
    if {[lsearch -regexp $group {sdf_cond : "1'b1"|timing_type : min_clock_tree_path}] >= 0} {
        set side early
    }
    set factor [dict get $derates $side cell]
    set in_table 0
    foreach entry $group {
        if {[regexp {^\s+cell_(rise|fall)\(} $entry]} {
            set in_table 1
            incr tables
        } elseif {$in_table && [regexp {^\s+\}$} $entry]} {
            set in_table 0
        } elseif {$in_table && ![string match *index_* $entry]} {
            set rest $entry
            set entry ""
            while {[regexp -indices {\-?[0-9]+(\.[0-9]+)?} $rest number]} {
                lassign $number first last
                append entry [string range $rest 0 $first-1] [format %.2f [expr {[string range $rest $first $last] * $factor}]]
                set rest [string range $rest $last+1 end]
            }
            append entry $rest
        }
        lappend scaled $entry
    }
    set group {}
}
if {$tables == 0} {
    error "handoff: no delay table in $model.part"
}
set channel [open $model w]
puts -nonewline $channel [join $scaled \n]
close $channel
file delete $model.part
puts "handoff: $tables delay tables of $model derated, [dict get $derates late cell] late, [dict get $derates early cell] early"
