source flow/setup.tcl
read_db $::env(ECO_START_DB)
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set build $::env(ECO_BUILD)

if {[file exists tools/hooks/eco_place.tcl]} {
    source tools/hooks/eco_place.tcl
}

# START STATE
# Every start cell is held in place while the new ones are legalized; the statuses are restored after.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set changed_nets {}

proc note_net {net} {
    global changed_nets
    if {$net ne "NULL"} {
        dict set changed_nets [$net getName] 1
    }
}

proc existing_net {reference} {
    set block [ord::get_db_block]
    if {[dict exists $reference net]} {
        set port [$block findBTerm [dict get $reference net]]
        if {$port eq "NULL"} {
            error "eco: no port [dict get $reference net]"
        }
        return [$port getNet]
    }
    lassign [split [dict get $reference pin] /] name pin
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: the start database has no instance $name"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin is not connected in the start database"
    }
    return $net
}

proc patch_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

# NEW CELLS
# Registers become scan flops of the same drive and threshold, as in the flow's netlist stage.
set added {}
set flops {}
foreach cell [dict get $patch cells_added] {
    set name [dict get $cell name]
    set master_name [dict get $cell master]
    if {[regexp {^DFFHQNx([1-4])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
        set master_name SDFHx${drive}_ASAP7_75t_$vt
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        error "eco: register $name has no scan flop for $master_name"
    }
    # The cones were mapped by a synthesis that counted on the flow's repair after placement, and the ECO
    # only sizes, so their gates take the fastest threshold voltage from the start. Registers keep theirs.
    if {![string match SDFH* $master_name] && [regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} {
        set master_name ${base}_ASAP7_75t_SL
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "eco: $name is already in the start database"
    }
    # Brackets in a register's name are escaped, as in the names that the start database read from the
    # netlist, so that the netlist and the parasitics written from the layout name the register alike.
    set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
    lappend added $inst
    dict set unit_of [$inst getName] [dict get $cell unit]
    foreach {pin reference} [dict get $cell pins] {
        if {[string match SDFH* $master_name] && $pin eq "CLK"} {
            continue
        }
        if {[dict exists $reference new]} {
            set net [patch_net [dict get $reference new]]
        } else {
            set net [existing_net $reference]
        }
        [$inst findITerm $pin] connect $net
        note_net $net
    }
    if {[string match SDFH* $master_name]} {
        lappend flops $inst
    }
}

# RECONNECTED PINS
foreach change [dict get $patch reconnected] {
    set inst [$block findInst [dict get $change instance]]
    set pin [$inst findITerm [dict get $change pin]]
    note_net [$pin getNet]
    $pin disconnect
    set net [patch_net [dict get $change net]]
    $pin connect $net
    note_net $net
}

# UNUSED GATES
# Gates of the start database whose outputs now drive nothing are removed, until none is left.
set removed {}
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|TIE|DFF|SDF|ICG)} [$master getName]]} {
            continue
        }
        set outputs 0
        set used 0
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                incr outputs
                set net [$pin getNet]
                if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                    set used 1
                }
            }
        }
        if {$outputs && !$used} {
            lappend removed [$inst getName]
            foreach pin [$inst getITerms] {
                note_net [$pin getNet]
            }
            odb::dbInst_destroy $inst
            set again 1
        }
    }
}
puts "eco: [llength $added] cells added, [llength $removed] unused start cells removed"

# TARGETS
# Each new cell goes to the mean place of the start pins and new cells it connects to, found by a few
# rounds of averaging with the start cells fixed.
proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[llength [$net getITerms]] > 40} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [dict exists $start_status [$other_inst getName]]} {
                lassign [center_of $other_inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    if {$count} {
        dict set target [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
if {![dict size $target]} {
    error "eco: no new cell connects to a start cell"
}

for {set round 0} {$round < 30} {incr round} {
    set next $target
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $start_status $other_name]} {
                    lassign [center_of $other_inst] x y
                } elseif {[dict exists $target $other_name]} {
                    lassign [dict get $target $other_name] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
    set target $next
}

# SCAN GROUPS
# The new flops are shared among the 16 chains so that every chain ends within one flop of the others.
# Each chain takes a group of neighbouring new flops at its start: scan_in feeds the group, and a buffer
# beside the group's last flop drives the chain's first start flop. The long scan wires then hang on the
# scan_in buffer and on the new buffer, and no start flop or new register gets one on its output.
set handle [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $handle] \n] {
    if {[regexp {^(\d+),(\d+),(.+)$} $line -> chain position name]} {
        lappend chain_members($chain) $name
    }
}
close $handle
set chains [llength [array names chain_members]]
set total [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    incr total [llength $chain_members($chain)]
}
set floor [expr {$total / $chains}]
set longer [expr {$total % $chains}]

# Chains that are short now take one more, the first of them first, until the new flops are shared out.
set shares {}
set upgraded 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set share [expr {$floor - [llength $chain_members($chain)]}]
    if {$share < 0} {
        error "eco: chain $chain is already longer than the new mean"
    }
    lappend shares $share
}
for {set chain 0} {$chain < $chains && $upgraded < $longer} {incr chain} {
    lset shares $chain [expr {[lindex $shares $chain] + 1}]
    incr upgraded
}
set flop_order {}
foreach inst $flops {
    lassign [dict get $target [$inst getName]] x y
    lappend flop_order [list [$inst getName] $x $y]
}
set flop_order [lsort -integer -index 1 [lsort -integer -index 2 $flop_order]]
set next_flop 0
set scan_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < $chains} {incr chain} {
    set group [lrange $flop_order $next_flop [expr {$next_flop + [lindex $shares $chain] - 1}]]
    incr next_flop [lindex $shares $chain]
    set group [lmap entry [lsort -integer -index 2 $group] { lindex $entry 0 }]
    set chain_group($chain) $group
    if {![llength $group]} {
        continue
    }
    set buffer [odb::dbInst_create $block $scan_buffer_master "eco_scan_buffer_$chain"]
    lappend added $buffer
    dict set unit_of [$buffer getName] nle
    dict set target [$buffer getName] [dict get $target [lindex $group end]]
    set chain_buffer($chain) $buffer
}
if {$next_flop != [llength $flops]} {
    error "eco: [expr {[llength $flops] - $next_flop}] new flops found no chain"
}

# FILL WINDOWS
# Fill and decap are removed in square windows around the targets, widened until the freed rows hold
# three times the new cells' area, so that legalization finds gaps beside the targets.
set new_area 0
foreach inst $added {
    set new_area [expr {$new_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        lappend fill $inst
    }
}
set dbu [$block getDbUnitsPerMicron]
set targets [dict values $target]
for {set half [expr {3 * $dbu}]} {1} {incr half $dbu} {
    set freed {}
    set freed_area 0
    foreach inst $fill {
        set box [$inst getBBox]
        foreach point $targets {
            lassign $point x y
            if {[$box xMax] > $x - $half && [$box xMin] < $x + $half && [$box yMax] > $y - $half && [$box yMin] < $y + $half} {
                lappend freed $inst
                set freed_area [expr {$freed_area + [$box getDX] * [$box getDY]}]
                break
            }
        }
    }
    if {$freed_area >= 3 * $new_area || $half > 40 * $dbu} {
        break
    }
}
puts "eco: fill removed in windows of [expr {2.0 * $half / $dbu}] um around the targets: [llength $freed] cells"
set fill_file [open $build/fill_removed.txt w]
foreach inst $freed {
    puts $fill_file [$inst getName]
    odb::dbInst_destroy $inst
}
close $fill_file

# LEGAL PLACEMENT
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
foreach inst $added {
    set name [$inst getName]
    if {[dict exists $target $name]} {
        lassign [dict get $target $name] x y
    } else {
        lassign [lindex $targets 0] x y
    }
    $inst setLocation [expr {int($x - [[$inst getMaster] getWidth] / 2)}] [expr {int($y - [[$inst getMaster] getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

# CLOCK PINS
# A new register joins an existing leaf net of its clock, so the tree itself stays as it was. Of the
# leaves that drive start registers within 15 um, it takes the nearest whose sinks' 1.0 arrival at SS
# lies within 2 ps of the median of all those leaves, so that the new registers see about one arrival.
# A leaf takes at most four new registers: 64 on one leaf broke the clock slew limit at TT (97 ps).
proc distance {first second} {
    lassign [center_of $first] x1 y1
    lassign [center_of $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest {inst candidates} {
    set best ""
    set best_distance 1e30
    foreach other $candidates {
        set d [distance $inst $other]
        if {$d < $best_distance} {
            set best $other
            set best_distance $d
        }
    }
    return $best
}

set handle [open $::env(ECO_ARRIVALS)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] pin clocks corner latest
    set sink_arrival($pin) $latest
}
close $handle

set clock_nets [dict get $patch clock_nets]
set reach [expr {15 * $dbu}]
foreach clock [lsort -unique [dict values $clock_nets]] {
    set peers($clock) {}
    foreach name [dict get $patch clock_peers $clock] {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            lappend peers($clock) $inst
        }
    }
    if {![llength $peers($clock)]} {
        error "eco: no start register is clocked from $clock"
    }
}

proc leaf_arrival {net} {
    global sink_arrival
    set sum 0.0
    set count 0
    foreach pin [$net getITerms] {
        set name [string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
        if {[info exists sink_arrival($name)]} {
            set sum [expr {$sum + $sink_arrival($name)}]
            incr count
        }
    }
    if {!$count} {
        error "eco: clock leaf [$net getName] has no sink with a 1.0 arrival"
    }
    return [expr {$sum / $count}]
}

set candidates {}
foreach inst $flops {
    set clock [dict get $clock_nets [string map {\\ {}} [$inst getName]]]
    set leaves {}
    foreach peer $peers($clock) {
        set d [distance $inst $peer]
        if {$d <= $reach} {
            set net [[$peer findITerm CLK] getNet]
            set name [$net getName]
            if {![dict exists $leaves $name] || $d < [lindex [dict get $leaves $name] 1]} {
                dict set leaves $name [list $net $d]
            }
        }
    }
    if {![dict size $leaves]} {
        set peer [nearest $inst $peers($clock)]
        set net [[$peer findITerm CLK] getNet]
        dict set leaves [$net getName] [list $net [distance $inst $peer]]
    }
    dict set candidates [$inst getName] $leaves
    foreach {name entry} $leaves {
        if {![info exists leaf_time($name)]} {
            set leaf_time($name) [leaf_arrival [lindex $entry 0]]
        }
    }
}
set times [lsort -real [lmap name [array names leaf_time] { set leaf_time($name) }]]
set median [lindex $times [expr {[llength $times] / 2}]]
puts [format "eco: %d candidate clock leaves, 1.0 arrivals %.1f to %.1f ps, median %.1f ps" \
    [llength $times] [lindex $times 0] [lindex $times end] $median]

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $flops $inst] < 0} {
        lappend scan_flops $inst
    }
}
set leaf_file [open $build/clock_leaves.tsv w]
puts $leaf_file "instance\tleaf\tleaf_arrival_1_0_ps"
set leaf_room 4
foreach inst $flops {
    set ranked {}
    foreach {name entry} [dict get $candidates [$inst getName]] {
        lassign $entry net d
        set gap [expr {abs($leaf_time($name) - $median)}]
        set full [expr {[info exists leaf_added($name)] && $leaf_added($name) >= $leaf_room}]
        lappend ranked [list $full [expr {$gap > 2.0}] $d $gap $name $net]
    }
    set best [lindex [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $ranked]]] 0]
    set best_name [lindex $best 4]
    set best [lindex $best 5]
    incr leaf_added($best_name)
    [$inst findITerm CLK] connect $best
    note_net $best
    puts $leaf_file [format "%s\t%s\t%.1f" [$inst getName] [$best getName] $leaf_time([$best getName])]
    set neighbour [nearest $inst $scan_flops]
    set net [[$neighbour findITerm SE] getNet]
    [$inst findITerm SE] connect $net
    note_net $net
}
close $leaf_file

# SCAN CHAINS
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_QN"]
        $pin connect $net
    }
    return $net
}

set chain_file [open $build/scan_chains.csv w]
puts $chain_file "# Written by flow/eco_place.tcl; the scan flops have only QN, so every step along a chain inverts the bit."
puts $chain_file "chain,position,instance"
for {set chain 0} {$chain < $chains} {incr chain} {
    set group $chain_group($chain)
    if {[llength $group]} {
        set first_pin [[$block findInst [lindex $chain_members($chain) 0]] findITerm SI]
        set net [$first_pin getNet]
        note_net $net
        foreach name $group {
            set flop [$block findInst $name]
            [$flop findITerm SI] connect $net
            set net [output_net $flop]
            note_net $net
        }
        set buffer $chain_buffer($chain)
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "eco_scan_$chain"]
        [$buffer findITerm Y] connect $net
        $first_pin disconnect
        $first_pin connect $net
        note_net $net
    }
    set position 0
    foreach name [concat $group $chain_members($chain)] {
        puts $chain_file "$chain,$position,[string map {\\ {}} $name]"
        incr position
    }
    puts "eco: chain $chain has $position flops, [llength $group] of them new"
}
close $chain_file

# OUTPUTS
global_connect
set handle [open $build/changed_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
    if {[$block findNet $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle
set handle [open $build/cells_removed.txt w]
foreach name $removed {
    puts $handle $name
}
close $handle
set handle [open $build/cells_added.tsv w]
puts $handle "instance\tmaster\tunit\tx_um\ty_um"
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
        [dict get $unit_of [$inst getName]] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
puts "eco: [dict size $changed_nets] nets changed"

write_db $build/1_place.odb
write_def $build/1_place.def
