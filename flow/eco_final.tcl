source flow/corners.tcl
source flow/reports.tcl
read_lef $::env(PNR_TECH_LEF)
foreach lef [concat $::env(PNR_CELL_LEFS) $::env(PNR_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_FINAL_INPUT)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
source $::env(PNR_RC)

# FILL
# Only the gaps that the ECO opened are empty, so only they take new fill, named apart from the start's.
set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach threshold {L R SL} {
        lappend fill_cells ${size}_ASAP7_75t_$threshold
    }
}
filler_placement -prefix ECO_FILL_ $fill_cells

# SUPPLY PINS
# A session read from a DEF has no connection rules, so the grid's rules are given again for every cell.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
set reports $::env(ECO_BUILD)/reports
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

write_db $::env(ECO_BUILD)/final.odb
write_def $::env(ECO_BUILD)/final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(ECO_BUILD)/nle.final.v

# TIMING ON EXTRACTED WIRES
set ::env(PNR_BUILD) $::env(ECO_BUILD)
extract_parasitics -ext_model_file $::env(PNR_RC_RULES)
write_spef $::env(ECO_BUILD)/final.spef
read_spef $::env(ECO_BUILD)/final.spef
stage_report final
