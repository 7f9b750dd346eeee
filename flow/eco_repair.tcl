source flow/corners.tcl
source flow/eco_wiring.tcl
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]
set input [expr {[info exists ::env(ECO_REPAIR_INPUT)] ? $::env(ECO_REPAIR_INPUT) : "2_route"}]
set output [expr {[info exists ::env(ECO_REPAIR_OUTPUT)] ? $::env(ECO_REPAIR_OUTPUT) : "3_repair"}]
set parasitics [expr {[info exists ::env(ECO_REPAIR_PARASITICS)] ? $::env(ECO_REPAIR_PARASITICS) : \
    "$eco_build/${input}_parasitics/nle.spef"}]
set shift_sdc [expr {[info exists ::env(ECO_SHIFT_SDC)] ? $::env(ECO_SHIFT_SDC) : "constraints/nle_shift.sdc"}]

# LAYOUT
# Read from the DEF, so that the nets that repair changes can be routed with the others held.
foreach lef [concat $::env(PNR_TECH_LEF) $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $eco_build/$input.def
source $::env(PNR_BUILD)/plan.tcl

# MODES AND CORNERS
# The corners' scenes take the functional mode; scan shift gets a slow and a fast scene of its own.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(PNR_LIBS)
define_scene shift_fast -mode shift -liberty $::env(PNR_FAST_LIBS)

# PARASITICS AND CONSTRAINTS
# The parasitics are extracted from this DEF as the sign-off extracts them, vias included. They are read
# before the constraints, so that every port budget counts from the register at the mean arrival.
read_spef $parasitics
set ::clock_tree_built 1
foreach sdc [concat $::env(PNR_SDC) $::env(PNR_FUNC_SDC)] {
    read_sdc -mode func $sdc
}
read_sdc -mode shift $shift_sdc
set_mode func
source $::env(PNR_RC)
set list_file [open $::env(PNR_DONT_USE)]
set_dont_use [lsearch -all -inline -not -regexp [split [read $list_file] \n] {^\s*(#|$)}]
close $list_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLACK
# Setup is judged at the slow corner and hold at the fast one, in both modes. On the same parasitics the
# router's timer reads setup about 5 ps and hold about 2 ps below the sign-off, so the repair errs on
# the safe side; flow/eco_slack.tcl gives the sign-off's own figures.
set checks {func slow max setup func fast min hold shift shift_slow max setup shift shift_fast min hold}
set reports $eco_build/reports
file mkdir $reports
set timing [open $reports/${input}_timing.rpt w]
set before {}
foreach {mode scene side check} $checks {
    set slack [sta::worst_slack -$side -scene $scene]
    dict set before "$mode $check" $slack
    set line [format "%-5s %-4s %-5s %8.1f ps" $mode [string map {shift_ {} slow SS fast FF} $scene] $check $slack]
    puts $timing $line
    puts "eco repair: $input $line"
}

# Repair follows the route stage's rule: a setup miss, or hold within 3 ps of one, in either mode.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]
set repair_setup 0
set repair_hold 0
dict for {key slack} $before {
    if {[string match *setup $key] && $slack < 0} {
        set repair_setup 1
    }
    if {[string match *hold $key] && $slack < $hold_margin} {
        set repair_hold 1
    }
}
puts $timing [expr {$repair_setup || $repair_hold ? "missed" : "met"}]
close $timing
if {[info exists ::env(ECO_REPAIR_CHECK_ONLY)] && $::env(ECO_REPAIR_CHECK_ONLY)} {
    puts "eco repair: timing [expr {$repair_setup || $repair_hold ? "is missed" : "is met"}], checked only"
    exit
}
if {!$repair_setup && !$repair_hold} {
    puts "eco repair: timing is met, nothing is repaired"
    close [open $eco_build/${output}_nets.txt w]
    write_db $eco_build/$output.odb
    write_def $eco_build/$output.def
    exit
}

# START CELLS
# Every cell of the start layout keeps its place. Fill is taken out for the repair and put back wherever
# no new or resized cell stands.
set block [ord::get_db_block]
set start_def [open [expr {[info exists ::env(ECO_START_DEF)] ? $::env(ECO_START_DEF) : \
    "$::env(PNR_BUILD)/final.def"}]]
set start_cells {}
set in_components 0
while {[gets $start_def line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*- (\S+) } $line -> name]} {
        dict set start_cells $name 1
    }
}
close $start_def

# With ECO_KEEP_START_SIZES set, start cells are not resized either, and repair works only on new
# cells and the nets between them.
set keep_sizes [expr {[info exists ::env(ECO_KEEP_START_SIZES)] && $::env(ECO_KEEP_START_SIZES)}]
set fill {}
set placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    } elseif {[dict exists $start_cells $name]} {
        dict set placed $name [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient]]
        if {$keep_sizes} {
            $inst setDoNotTouch 1
        }
    }
}
puts "eco repair: [dict size $placed] start cells held in place, [llength $fill] fill cells taken out"

# NETS BEFORE REPAIR
# A net keeps its wire while its pins keep their shapes and places. A cell swapped for another threshold
# voltage of the same layout leaves its nets as they are.
proc pin_shapes {master} {
    if {![info exists ::pin_shapes($master)]} {
        set shapes [$master getWidth]
        foreach terminal [$master getMTerms] {
            foreach pin [$terminal getMPins] {
                foreach box [$pin getGeometry] {
                    lappend shapes [$terminal getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax]
                }
            }
        }
        set ::pin_shapes($master) $shapes
    }
    return $::pin_shapes($master)
}

proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend names [list [$inst getName]/[[$pin getMTerm] getName] [$inst getLocation] [$inst getOrient] \
                [pin_shapes [$inst getMaster]]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins]

# Only the cells that this repair adds stand where fill stood, so only their pins get held wires cleared.
set ::eco_start_cells {}
foreach inst [$block getInsts] {
    dict set ::eco_start_cells [string map {\\ {}} [$inst getName]] 1
}

# REPAIR
# Logic is sized and buffered, never rebuilt, so the cones that the patch took in stay as proved. Hold
# is repaired only where it misses the margin, so that ends which meet it get no padding.
set_opt_config -keep_logic 1
if {$repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
}
if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
}

# RESIZED START CELLS
# The resizer keeps a resized cell's centre. A start cell goes back to its own origin, and to its old
# size where the new one would then overlap another start cell.
proc row_spans {{only {}}} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set spans {}
    foreach inst [$block getInsts] {
        if {[dict size $only] && ![dict exists $only [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
            dict lappend spans $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    return $spans
}

proc overlaps {spans y x1 x2 {name ""}} {
    if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
            if {[lindex $span 2] ne $name && [lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
                return 1
            }
        }
    }
    return 0
}

set resized {}
foreach {name state} $placed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco repair: start cell $name was removed"
    }
    lassign $state status master location orient
    if {[[$inst getMaster] getName] ne $master} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        lappend resized $name
    }
}
set spans [row_spans $placed]
set returned 0
foreach name $resized {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    if {[overlaps $spans [$box yMin] [$box xMin] [$box xMax] $name]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $placed $name] 1]]
        incr returned
    }
}
puts "eco repair: [llength $resized] start cells resized, $returned of them returned to their old size"

# LEGAL PLACEMENT
# The resizer may shift a cell that it buffers; a start cell goes back to its place before the new cells
# are legalized around it.
set returned_places 0
foreach {name state} $placed {
    set inst [$block findInst $name]
    lassign $state status master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr returned_places
    }
    $inst setPlacementStatus LOCKED
}
puts "eco repair: $returned_places start cells shifted by the repair and put back"
detailed_placement
foreach {name state} $placed {
    set inst [$block findInst $name]
    lassign $state status master location orient
    $inst setPlacementStatus $status
    $inst setDoNotTouch 0
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "eco repair: start cell $name moved"
    }
    if {[[$inst getMaster] getName] ne $master} {
        puts "eco repair: $name resized from $master to [[$inst getMaster] getName]"
    }
}

# FILL BACK
# A fill cell returns where it overlaps no cell; the final fill closes the gaps left.
set spans [row_spans]
set left_out 0
foreach cell $fill {
    lassign $cell name master x y orient
    set master [[ord::get_db] findMaster $master]
    if {[overlaps $spans $y $x [expr {$x + [$master getWidth]}]]} {
        incr left_out
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose -report_file_name $reports/${output}_placement.rpt
puts "eco repair: $left_out fill cells left out beside new or resized cells"

# CHANGED NETS
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        if {[llength $pins] > 1 || [llength [[$block findNet $name] getBTerms]]} {
            dict set changed $name listed
        }
    }
}
puts "eco repair: [dict size $changed] nets changed by the repair"

# ROUTE
set route_nets [eco_route $changed $reports/$output]
set released [lsort [dict keys [dict filter $route_nets value released]]]
set channel [open $eco_build/${output}_nets.txt w]
puts -nonewline $channel [join [lsort [dict keys $route_nets]] \n][expr {[dict size $route_nets] ? "\n" : ""}]
close $channel
set channel [open $eco_build/${output}_released.txt w]
puts -nonewline $channel [join $released \n][expr {[llength $released] ? "\n" : ""}]
close $channel
puts "eco repair: [dict size $route_nets] nets routed, [llength $released] of them held nets that blocked\
    the route: [join $released {, }]"

write_db $eco_build/$output.odb
write_def $eco_build/$output.def
