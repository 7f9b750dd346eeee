source flow/corners.tcl
source flow/reports.tcl
read_db $::env(PNR_BUILD)/7_place.odb
source $::env(PNR_BUILD)/plan.tcl

# CONSTRAINTS AND LIMITS
read_sdc $::env(PNR_SDC)
source $::env(PNR_RC)
set list_file [open $::env(PNR_DONT_USE)]
set_dont_use [lsearch -all -inline -not -regexp [split [read $list_file] \n] {^\s*(#|$)}]
close $list_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# The router's own limits on the tree's skew and slew, if it has any, are set in its hook.
set tree_limits {}
if {[file exists tools/hooks/cts.tcl]} {
    source tools/hooks/cts.tcl
}

# PORT BUFFERS
# Every port but the clock meets its logic through a buffer of its own beside the pin. An input whose only
# load is a buffer from placement's repair keeps that buffer instead, and a later repair can take it
# out, as it did at cfg_rst_n. Such buffers are removed first, so that every input gets its own.
set block [ord::get_db_block]
set placement_buffers {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set load [[lindex $loads 0] getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
        lappend placement_buffers [$load getName]
    }
}
puts "port buffers: [llength $placement_buffers] placement buffers removed at input ports"
if {[llength $placement_buffers]} {
    remove_buffers {*}$placement_buffers
}
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# CLOCK WIRES
# The platform's clock estimate is a mix of the thin layers; the trunks run on M5 and above.
set_wire_rc -clock -layer M5

# ROOT
# The configuration clock gate and the register that samples cfg_clk_en stand beside the clk pin, so
# cfg_clk branches off at the root and the enable path stays short. Both are held there, or the tree
# builder moves the gate to the middle of its registers.
set dbu [$block getDbUnitsPerMicron]
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set root_y [expr {[lindex $core_area 1] + $row_height}]

set gate [lindex [get_cells -hierarchical u_cfg_clock_gate*] 0]
set enable_register [lindex [get_cells -hierarchical cfg_clock_enable*] 0]
if {$gate eq "" || $enable_register eq ""} {
    error "cts: the configuration clock gate or its enable register is missing"
}
set gate [get_full_name $gate]
set enable_register [get_full_name $enable_register]
place_inst -name $gate -location [list [expr {$root_x + 0.5}] $root_y]
place_inst -name $enable_register -location [list [expr {$root_x - 2.5}] $root_y]
detailed_placement
foreach name [list $gate $enable_register] {
    [$block findInst $name] setPlacementStatus FIRM
}

# TREE
# One tree from clk of low-threshold buffers up to BUFx12. The macro clock gates are sinks of the
# register tree like the flops beside them.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -apply_ndr none {*}$tree_limits

# TRUNK RULE
# Clock nets that feed only tree cells keep twice the spacing from their neighbours; leaf nets keep the
# default rule. The width stays the least one: the kit's width tables allow no double width on M4 to M7,
# and the router draws a wire of a width the table lacks at the least width, without the rule's spacing.
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set sinks 0
    set leaves 0
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        incr sinks
        if {![regexp {^(BUFx|ICG)} [[[$pin getInst] getMaster] getName]]} {
            incr leaves
        }
    }
    if {$sinks > 0 && $leaves == 0} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
puts "cts: $trunks trunk nets take the rule clock_trunk"

# TIMING AFTER THE TREE
# The constraints are read again, so that the port delays count from the register at the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement
stage_report 8_cts_tree

# REPAIR
# Setup at the slow corner, hold at the fast one, both in this session. Hold buffers are whole drives,
# as the dont-use list bars the delay cells.
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
detailed_placement
check_placement -verbose

write_db $::env(PNR_BUILD)/8_cts.odb
stage_report 8_cts
