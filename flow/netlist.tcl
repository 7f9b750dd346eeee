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

write_db $::env(PNR_BUILD)/1_netlist.odb
write_verilog $::env(PNR_BUILD)/1_netlist.v
