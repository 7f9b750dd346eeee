# LAYOUT AND PARASITICS
foreach lef $::env(SLACK_LEFS) {
    read_lef $lef
}
read_def $::env(SLACK_DEF)
foreach lib $::env(SLACK_LIBS) {
    read_liberty $lib
}
read_spef $::env(SLACK_PARASITICS)

# CONSTRAINTS
# One mode at one corner, read after the parasitics with the tree built, as the timing sign-off reads it.
set ::clock_tree_built 1
foreach sdc $::env(SLACK_SDC) {
    read_sdc $sdc
}

# SLACK
set line [format "%-5s %-2s setup %8.1f ps  hold %8.1f ps" $::env(SLACK_MODE) $::env(SLACK_CORNER) \
    [sta::worst_slack -max] [sta::worst_slack -min]]
set channel [open $::env(SLACK_REPORT) w]
puts $channel $line
close $channel
puts "slack: $line"

# WORST ENDPOINTS
foreach side {max min} {
    report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end \
        >> $::env(SLACK_REPORT)
}
