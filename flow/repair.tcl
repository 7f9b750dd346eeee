source flow/corners.tcl
source flow/reports.tcl
set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
read_db $::env(PNR_BUILD)/$input.odb
source $::env(PNR_BUILD)/plan.tcl

# MODES AND SCENES
# Setup is repaired at the slow corner and hold at the fast one, in both modes. Scan shift gets scenes of
# its own, since its case on scan_en opens the shift paths that the functional mode blocks.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(PNR_LIBS)
define_scene shift_fast -mode shift -liberty $::env(PNR_FAST_LIBS)

# PARASITICS AND CONSTRAINTS
# The parasitics are the sign-off's extraction of this layout, vias included. They are read before the
# constraints, so that every port budget counts from the register at the mean arrival.
read_spef $::env(PNR_BUILD)/${input}_parasitics/nle.spef
set ::clock_tree_built 1
foreach sdc [concat $::env(PNR_SDC) $::env(PNR_FUNC_SDC)] {
    read_sdc -mode func $sdc
}
read_sdc -mode shift $::env(PNR_SHIFT_SDC)
set_mode func
source $::env(PNR_RC)
set list_file [open $::env(PNR_DONT_USE)]
set_dont_use [lsearch -all -inline -not -regexp [split [read $list_file] \n] {^\s*(#|$)}]
close $list_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# NETS BEFORE REPAIR
# A net keeps its wires while its pins keep their cells, places and shapes.
set block [ord::get_db_block]
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        set names {}
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            lappend names [list [$inst getName]/[[$pin getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins]

# REPAIR
# The margins are the release's goals plus what the router's timer reads apart from the sign-off's on
# the same parasitics. Hold is repaired only where it misses, so that met ends get no padding.
set setup_margin $::env(REPAIR_SETUP_MARGIN)
set hold_margin $::env(REPAIR_HOLD_MARGIN)
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement -verbose

# CHANGED NETS
set changed 0
dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "repair: $changed nets changed"

# ROUTE
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
set reports $::env(PNR_BUILD)/reports
detailed_route -output_drc $reports/${output}_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer
global_connect

write_db $::env(PNR_BUILD)/$output.odb
write_def $::env(PNR_BUILD)/$output.def
