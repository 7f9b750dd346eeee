source flow/setup.tcl

# NETLIST
read_lef $::env(PNR_TECH_LEF)
foreach lef [concat $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(PNR_NETLIST)
link_design nle

if {[file exists tools/hooks/netlist.tcl]} {
    source tools/hooks/netlist.tcl
}

# SCAN FLOPS
# The scan flops have only QN, so a flop with Q gets an inverter behind its scan flop. Synchronizer
# flops stay plain and join no chain.
set block [ord::get_db_block]
set db [ord::get_db]
set synchronizer {u_[A-Za-z0-9_]*reset_sync}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set inverted 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
        continue
    }
    if {[regexp $synchronizer $name]} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFH(QN?)x([1-4])_ASAP7_75t_(R|L)$} $master -> output drive vt]} {
        lappend refused "$name ($master)"
        continue
    }

    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set load [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}] $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm SE] connect $scan_enable
    if {$load eq "NULL"} {
        puts "scan: $name drives nothing"
    } elseif {$output eq "QN"} {
        [$flop findITerm QN] connect $load
    } else {
        set inverse [odb::dbNet_create $block "${name}_scan_qn"]
        [$flop findITerm QN] connect $inverse
        set inverter [odb::dbInst_create $block [$db findMaster INVx${drive}_ASAP7_75t_${vt}] "${name}_scan_inv"]
        [$inverter findITerm A] connect $inverse
        [$inverter findITerm Y] connect $load
        incr inverted
    }
    incr swapped
}

puts "scan: $swapped flops swapped, $inverted of them with an inverter, [llength $kept] synchronizer flops kept"
if {[llength $refused]} {
    puts "scan: flops without a scan flop of their kind: [lrange $refused 0 19]"
    error "scan: [llength $refused] flops have no scan flop to take their place"
}

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. Each is moved to scan_en, or
# shift would not clock the registers behind a closed gate. The tie cells left without a load go.
set moved 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_pin [$inst findITerm SE]
    set net [$test_pin getNet]
    if {$net ne "NULL" && [$net getId] == [$scan_enable getId]} {
        continue
    }
    set tie {}
    if {$net ne "NULL"} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
                set tie [$pin getInst]
            }
        }
    }
    if {$tie eq ""} {
        error "scan: clock gate [$inst getName] has its test enable neither on scan_en nor tied low"
    }
    $test_pin disconnect
    $test_pin connect $scan_enable
    lappend ties $tie
    incr moved
}

set removed 0
foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm L] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}

set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || [$net getId] != [$scan_enable getId]} {
            error "scan: clock gate [$inst getName] is not on scan_en"
        }
    }
}
puts "scan: $moved of $gates clock gates moved to scan_en, $removed tie cells removed"

write_db $::env(PNR_BUILD)/1_netlist.odb
write_verilog $::env(PNR_BUILD)/1_netlist.v
