# CORE CLOCK
create_clock -name clk -period 941 [get_ports clk]

# CONFIGURATION CLOCK
set cfg_clock_pin {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match *u_cfg_clock_gate* [get_full_name $pin]]} { lappend cfg_clock_pin $pin }
}
if {[llength $cfg_clock_pin] != 1} {
    error "expected one configuration clock gate, found [llength $cfg_clock_pin]"
}

# cfg_clk is made inside the block by the configuration clock gate at the root of the tree. The gate's
# enable register passes every second clk pulse, so cfg_clk has edges 1, 2 and 5 of clk (1882 ps).
create_generated_clock -name cfg_clk -source [get_ports clk] -master_clock clk -edges {1 2 5} $cfg_clock_pin

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK TREE
# The flow reads this file again once the tree is built, with clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The snapshot macro has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
