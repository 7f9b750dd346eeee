set eco_build $::env(ECO_BUILD)

# LAYOUT
read_lef $::env(PNR_TECH_LEF)
foreach lef [concat $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $eco_build/2_route.def
foreach lib $::env(PNR_LIBS) {
    read_liberty $lib
}
source $::env(PNR_RC)

# SUPPLY PINS
# The base layers stay, so no fill is placed. A session read from a DEF has no connection rules, so the
# grid's rules are given again for every cell.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
set reports $eco_build/reports
file mkdir $reports
check_placement -verbose -report_file_name $reports/final_placement.rpt
drt::check_drc -output_file $reports/final_drc.rpt
set markers 0
set drc_file [open $reports/final_drc.rpt]
foreach line [split [read $drc_file] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc_file
if {$markers > 0} {
    error "eco final: $markers design rule markers, see $reports/final_drc.rpt"
}
puts "eco final: placement legal, 0 design rule markers"

write_db $eco_build/final.odb
write_def $eco_build/final.def

# The netlist leaves out taps, decap and fill, which have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $eco_build/nle.final.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PNR_RC_RULES)
write_spef $eco_build/final.spef
