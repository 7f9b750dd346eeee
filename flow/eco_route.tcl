source flow/corners.tcl
source flow/eco_wiring.tcl
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/eco"}]

# LAYOUT
# The patched layout is read from its DEF, since held wiring needs a session that began from one.
foreach lef [concat $::env(PNR_TECH_LEF) $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $eco_build/1_place.def
source $::env(PNR_BUILD)/plan.tcl

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PNR_RC)
set_routing_layers -signal $signal_layers -clock $clock_layers

# ROUTE
set reports $eco_build/reports
file mkdir $reports
set route_nets [eco_route [eco_route_list $eco_build/changed_nets.txt] $reports/2_route]

# NETS ROUTED
set released [lsort [dict keys [dict filter $route_nets value released]]]
set channel [open $eco_build/2_route_nets.txt w]
puts -nonewline $channel [join [lsort [dict keys $route_nets]] \n]\n
close $channel
set channel [open $eco_build/2_route_released.txt w]
puts -nonewline $channel [join $released \n][expr {[llength $released] ? "\n" : ""}]
close $channel
puts "eco route: [dict size $route_nets] nets routed, [llength $released] of them held nets that blocked\
    the route: [join $released {, }]"

write_db $eco_build/2_route.odb
write_def $eco_build/2_route.def
