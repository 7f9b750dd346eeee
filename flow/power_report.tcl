# LAYOUT AND PARASITICS
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_spef $::env(POWER_PARASITICS)

# CONSTRAINTS
# The functional mode at the typical corner, with the tree built, as the flow's timing reads it.
set ::clock_tree_built 1
foreach sdc $::env(POWER_SDC) {
    read_sdc $sdc
}

# ACTIVITY
source $::env(POWER_ACTIVITY)

# POWER
report_power -digits 6 > $::env(POWER_OUT)/totals.rpt
report_power -digits 6 -format json > $::env(POWER_OUT)/totals.json
report_power -instances [get_cells *] -digits 9 > $::env(POWER_OUT)/instances.rpt
puts "power report: written to $::env(POWER_OUT)"
