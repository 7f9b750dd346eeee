source flow/eco_wiring.tcl
set eco_build $::env(ECO_BUILD)
set patch_dir $::env(ECO_PATCH_DIR)

# LAYOUT
foreach lef [concat $::env(PNR_TECH_LEF) $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $eco_build/1_patch.def
set block [ord::get_db_block]

# DROP-IN BLOCKAGE
# The drop-in step puts its routing blockage in place for the route, lists the nets with wires inside
# it, and gives the proc that takes the blockage away again.
file delete $eco_build/dropin_nets.txt
source $::env(ECO_DROPIN)
if {![file exists $eco_build/dropin_nets.txt] || ![llength [info procs eco_remove_dropin_blockage]]} {
    error "eco route: $::env(ECO_DROPIN) gave no $eco_build/dropin_nets.txt or no eco_remove_dropin_blockage"
}

# BOUND
# The patch's changed and released nets and the drop-in's nets, written before anything is routed.
set lists [list $patch_dir/changed_nets.txt $patch_dir/released_nets.txt $eco_build/dropin_nets.txt]
set bound {}
set counts {}
foreach path $lists {
    set channel [open $path]
    set names [lsearch -all -inline -not [lmap line [split [read $channel] \n] { string trim $line }] {}]
    close $channel
    lappend counts [llength [lsort -unique $names]]
    lappend bound {*}$names
}
set bound [lsort -unique $bound]
set channel [open $eco_build/bound.txt w]
puts -nonewline $channel [join $bound \n][expr {[llength $bound] ? "\n" : ""}]
close $channel
lassign $counts changed released dropin
puts "eco route: bound of [llength $bound] nets ($changed changed, $released released over bound spares,\
    $dropin drop-in), written to $eco_build/bound.txt"
set route_nets [eco_read_bound $eco_build/bound.txt]

# PINS CONNECTED ANEW
# Pins of spare cells that the patch connects, and pins that were open in the start layout, have had no
# wire of their own, so the held nets over them must already be in the bound.
set new_pins {}
set channel [open $eco_build/1_patch_pins.txt]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] instance pin start_net patched_net
    if {$patched_net eq "-" || !([string match spare_* $instance] || $start_net eq "-")} {
        continue
    }
    lappend new_pins [[$block findInst $instance] findITerm $pin]
}
close $channel
set covering [eco_covering_nets $route_nets $new_pins]
if {[dict size $covering]} {
    dict for {name pins} $covering {
        puts "eco route: held net $name lies over [join [lsort -unique $pins] {, }]"
    }
    error "eco route: [dict size $covering] held nets outside the bound lie over pins connected anew:\
        [join [dict keys $covering] {, }]"
}
puts "eco route: no held net outside the bound lies over the [llength $new_pins] pins connected anew"

# ROUTE
# Signal changes stay on the lowest layers that route them. M1 holds the cells' pins and is reached by
# the router's pin access only.
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(ECO_ROUTING_LAYERS)
set reports $eco_build/reports
file mkdir $reports
eco_route $route_nets $::env(ECO_ROUTING_LAYERS) $reports/2_route

# The blockage serves the route only; written with the layout, the abstract would show it.
eco_remove_dropin_blockage

write_db $eco_build/2_route.odb
write_def $eco_build/2_route.def
