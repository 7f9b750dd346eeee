# LAYOUT
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# PARASITICS
# The technology LEF gives the cut layers no resistance, so the kit's RC script sets them before
# extraction, as the timing sign-off does. The script needs a library for its units. ASAP7 has one set
# of extraction rules, so one SPEF serves every timing corner.
read_liberty [lindex $::env(HANDOFF_LIBS) 0]
source $::env(HANDOFF_RC)
set resistive_cuts 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        incr resistive_cuts
    }
}
if {$resistive_cuts == 0} {
    error "handoff: the RC script gave no cut layer a resistance"
}
puts "handoff: $resistive_cuts cut layers with a resistance"

extract_parasitics -ext_model_file $::env(HANDOFF_RC_RULES)
write_spef $::env(HANDOFF_DIR)/nle.spef
