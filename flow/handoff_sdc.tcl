# LAYOUT AND PARASITICS
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_spef $::env(HANDOFF_DIR)/nle.spef

# PROJECT CONSTRAINTS
# They are read as the timing sign-off reads them, in OpenROAD, after the parasitics and with the tree
# built, so that each budget gets the reference register that the sign-off picks at this corner.
set ::clock_tree_built 1
set texts {}
foreach file $::env(HANDOFF_SDC_FILES) {
    source $file
    set channel [open $file]
    lappend texts [read $channel]
    close $channel
}

# REFERENCE REGISTERS
# Every 'set NAME [at_mean_arrival CLOCK]' left NAME holding the clock and its reference pin.
set reference_line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
set references {}
foreach text $texts {
    foreach {line name clock} [regexp -all -inline -line $reference_line $text] {
        set words [set ::$name]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "handoff: $name holds no reference pin: $words"
        }
        set pin [lindex $words 3]
        if {[llength [get_pins [get_full_name $pin]]] != 1} {
            error "handoff: the name [get_full_name $pin] does not find its pin again"
        }
        with_output_to_variable arrival [list report_arrival -digits 3 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
            error "handoff: no rising arrival of $clock at [get_full_name $pin]: $arrival"
        }
        set mean [format %.3f [mean_clock_arrival $clock]]

        # The timer removes the spread of a generated clock's source latency, which launch and capture
        # share, from a path that the reference register launches, so an input budget gets it back. The
        # clock's own arrival at its source pin is that latency.
        set spread 0
        set generated [lindex [get_clocks $clock] 0]
        if {[$generated is_generated]} {
            set source [lindex [$generated sources] 0]
            with_output_to_variable source_arrival [list report_arrival -digits 3 $source]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $source_arrival -> source_early source_late]} {
                error "handoff: no rising arrival of $clock at its source: $source_arrival"
            }
            set spread [format %.3f [expr {$source_late - $source_early}]]
        }
        set offsets [lmap value [list [expr {$late - $spread}] [expr {$early + $spread}] $late $early] {
            format %.3f $value
        }]
        dict set references $name [list $clock [get_full_name $pin] $early $late $mean $spread $offsets]
    }
}
if {![dict size $references]} {
    error "handoff: the constraints of $::env(HANDOFF_MODE) ask for no mean arrival"
}

# HAND-OFF CONSTRAINTS
set header [list \
    "# $::env(HANDOFF_MODE_TEXT) of nle at $::env(HANDOFF_CORNER_TEXT), for the hand-off netlist nle.v and SPEF nle.spef." \
    "# Written by flow/handoff_sdc.tcl from the final layout. These are the block's own constraints with the" \
    "# reference register of every port budget written out, so the file sources nothing. That register is" \
    "# the one whose clock arrival at this corner is nearest the mean over the block's registers. Arrivals" \
    "# are in ps, from this corner's Liberty and the SPEF, with the derates below." \
    "#" \
    [format "# %-8s %9s %9s %9s   %s" clock early late mean "reference register"]]
dict for {name reference} $references {
    lassign $reference clock pin early late mean
    lappend header [format "# %-8s %9s %9s %9s   %s" $clock $early $late $mean $pin]
}
lappend header "#"
if {$::env(HANDOFF_MODE) eq $::env(HANDOFF_MODEL_MODE)} {
    lappend header \
        "# A lane that times the block by its timing model sets each budget against the clock at the block's" \
        "# clock port plus the arrival below, the late one for a -max budget and the early one for a -min" \
        "# budget. An input budget on a generated clock keeps the spread of that clock's source latency, which" \
        "# the timer removes from launch and capture as a common path." \
        "#" \
        [format "# %-8s %11s %11s %12s %12s" clock "input -max" "input -min" "output -max" "output -min"]
    dict for {name reference} $references {
        lassign $reference clock pin early late mean spread offsets
        lappend header [format "# %-8s %11s %11s %12s %12s" $clock {*}$offsets]
    }
} else {
    lappend header "# The timing models cover the functional mode only, so this mode is timed on the netlist."
}
lappend header "" \
    "# The block's clock tree is built, so its clocks are propagated." \
    "set ::clock_tree_built 1"

set budget_comment [list \
    "# Budgets count from the mean clock arrival at the registers. At this corner that is the arrival at" \
    "# the register named below for each clock, as the file's first lines state."]

set lines $header
set scan_enable_lines 0
foreach text $texts {
    lappend lines ""
    foreach line [split [string trimright $text] \n] {
        if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
            # The helper's explanation above it goes too, but not a section title.
            while {[regexp {^#} [lindex $lines end]] && ![regexp {^# [A-Z][A-Z0-9 ]*$} [lindex $lines end]]} {
                set lines [lrange $lines 0 end-1]
            }
            lappend lines {*}$budget_comment
        } elseif {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $line]} {
            # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with
            # scan_en held at its port the registers behind the block's clock gates go untimed in a
            # plain timing session. The hand-off holds the scan flops' SE pins instead: every scan flop
            # shifts as with the port held, the gates' test enables stay live, and their clocks pass.
            lappend lines \
                "# scan_en is held at the scan flops' SE pins, not at the port, so that the clock gates' test" \
                "# enables stay live and a plain timing session clocks the registers behind them." \
                {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"]}
            incr scan_enable_lines
        } elseif {[regexp $reference_line $line -> name clock]} {
            lassign [dict get $references $name] clock pin
            lappend lines "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        } else {
            lappend lines $line
        }
    }
}

if {$::env(HANDOFF_MODE) eq "shift" && $scan_enable_lines != 1} {
    error "handoff: the shift constraints hold scan_en at its port $scan_enable_lines times, not once"
}
set leftover [lsearch -all -inline -regexp $lines {^\s*source\s|at_mean_arrival|mean_clock_arrival}]
if {[llength $leftover]} {
    error "handoff: lines that need the sign-off's helper are left: [lindex $leftover 0]"
}
set output $::env(HANDOFF_SDC_OUT)
set channel [open $output.part w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.part $output
puts "handoff: wrote $output"
dict for {name reference} $references {
    puts "handoff: $name [join [concat {*}$reference] { }]"
}
