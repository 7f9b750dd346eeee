# LAYOUT
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
set block [ord::get_db_block]

# TRACE
# Each net is followed from its driver to every input pin on it. A buffer, an inverter or a clock gate
# on the net is one level below its driver and its output net is followed in turn, so that a tree cell
# is counted at its depth from the root. Any other cell on a clock net is a sink.
set table [open $::env(POWER_CLOCK_TREE) w]
puts $table "instance,pin,cell,role,clock,level,net"

proc role_of {master} {
    set name [$master getName]
    if {[string match ICG* $name]} { return gate }
    if {[string match BUF* $name] || [string match HB* $name]} { return buffer }
    if {[string match INV* $name]} { return inverter }
    if {[$master getType] eq "BLOCK"} { return macro }
    if {[string match *DF* $name] || [string match DLL* $name] || [string match DHL* $name]} { return flop }
    return other
}

proc follow {net clock level} {
    global table
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set role [role_of [$inst getMaster]]
        # Names are written without the DEF's escapes, as the power tables give them.
        set name [string map {\\ {}} [$inst getName]]
        set net_name [string map {\\ {}} [$net getName]]
        set pin [[$iterm getMTerm] getName]
        puts $table [join [list $name $pin [[$inst getMaster] getName] $role $clock $level $net_name] ,]
        if {$role ni {buffer inverter gate}} continue

        # The configuration gate is the root of its own clock, whose tree counts from level 1 again.
        set next_clock $clock
        set next_level [expr {$level + 1}]
        if {[$inst getName] eq $::env(POWER_CFG_GATE)} {
            set next_clock cfg_clk
            set next_level 1
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                follow [$output getNet] $next_clock $next_level
            }
        }
    }
}

set root [$block findBTerm clk]
if {$root eq "NULL"} {
    puts "Error: no port clk"
    exit 1
}
follow [$root getNet] clk 1
close $table
puts "power clock tree: written $::env(POWER_CLOCK_TREE)"
