source flow/setup.tcl
read_db $::env(PNR_BUILD)/6_2_spares.odb

if {[file exists tools/hooks/scan_chains.tcl]} {
    source tools/hooks/scan_chains.tcl
}

# CHAINS
# Chain k takes the k-th strip of flops from the west. It climbs the strip's west half and comes back
# down the east half, so both its ends lie near the scan pins on the south edge. Spare flops are scan
# flops like any other and take their places in the strips.
set block [ord::get_db_block]
set chains 16
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
    error "scan: $count scan flops for $chains chains"
}

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend order [lmap entry [concat $north $south] { lindex $entry 0 }]
}

# STITCHING
proc output_net {flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_QN"]
        $pin connect $net
    }
    return $net
}

# The tie and buffer that held scan_out low are removed when nothing else uses them.
proc remove_unused {net} {
    set pins [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $pins] > 1} {
        return
    }
    if {[llength $pins] == 1} {
        set driver [[lindex $pins 0] getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unused $input
        }
    }
    odb::dbNet_destroy $net
}

set chain_file [open $::env(PNR_BUILD)/scan_chains.csv w]
puts $chain_file "# Written by flow/scan_chains.tcl; the scan flops have only QN, so every step along a chain inverts the bit."
puts $chain_file "chain,position,instance"
for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lindex $order $chain]

    # a flop whose output already leaves the block moves back from the end, as scan_out needs a net of its own
    while {[llength [[output_net [lindex $members end]] getBTerms]]} {
        set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $members {
        [$flop findITerm SI] connect $net
        set net [output_net $flop]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
        remove_unused $old
    }
    $scan_out connect $net

    set position 0
    foreach flop $members {
        puts $chain_file "$chain,$position,[string map {\\ {}} [$flop getName]]"
        incr position
    }
    puts "scan: chain $chain has [llength $members] flops"
}
close $chain_file

write_db $::env(PNR_BUILD)/6_3_scan.odb
