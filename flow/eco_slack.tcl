# LAYOUT AND PARASITICS
foreach lef $::env(ECO_SLACK_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_SLACK_DEF)
foreach lib $::env(ECO_SLACK_LIBS) {
    read_liberty $lib
}
read_spef $::env(ECO_SLACK_PARASITICS)

# CONSTRAINTS
# One mode at one corner, read after the parasitics with the tree built, as the timing sign-off reads it.
set ::clock_tree_built 1
foreach sdc $::env(ECO_SLACK_SDC) {
    read_sdc $sdc
}

# SLACK
set line [format "%-5s %-2s setup %8.1f ps  hold %8.1f ps" $::env(ECO_SLACK_MODE) $::env(ECO_SLACK_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]
set channel [open $::env(ECO_SLACK_REPORT) w]
puts $channel $line
close $channel
puts "eco slack: $line"

# WORST ENDPOINTS
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end \
        >> $::env(ECO_SLACK_REPORT)
}
