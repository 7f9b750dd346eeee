source flow/corners.tcl
source flow/reports.tcl
read_db $::env(PNR_BUILD)/10_repair.odb
source $::env(PNR_BUILD)/plan.tcl

source $::env(PNR_RC)

if {[file exists tools/hooks/final.tcl]} {
    source tools/hooks/final.tcl
}

# FILL
# Every gap in the rows takes a decap cell, or a filler where no decap fits, of the threshold implant of
# the cells beside it.
set fill_cells {}
foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    foreach threshold {L R SL} {
        lappend fill_cells ${size}_ASAP7_75t_$threshold
    }
}
filler_placement $fill_cells
global_connect

# CHECKS
set reports $::env(PNR_BUILD)/reports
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
    error "final: $markers design rule markers, see $reports/final_drc.rpt"
}

# The routed database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(PNR_BUILD)/final.odb
write_def $::env(PNR_BUILD)/final.def

# The netlist leaves out taps, decap and fill, which have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(PNR_FINAL_NETLIST)

# TIMING ON EXTRACTED WIRES
# Each mode is timed with its own case on scan_en, as the sign-off's modes set it: functional paths at
# the slow and fast corners, shift paths in scenes of their own.
extract_parasitics -ext_model_file $::env(PNR_RC_RULES)
write_spef $::env(PNR_BUILD)/final.spef
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(PNR_LIBS)
define_scene shift_fast -mode shift -liberty $::env(PNR_FAST_LIBS)
read_spef $::env(PNR_BUILD)/final.spef
set ::clock_tree_built 1
foreach sdc [concat $::env(PNR_SDC) $::env(PNR_FUNC_SDC)] {
    read_sdc -mode func $sdc
}
read_sdc -mode shift $::env(PNR_SHIFT_SDC)
set_mode func
stage_report final {slow fast shift_slow shift_fast}
