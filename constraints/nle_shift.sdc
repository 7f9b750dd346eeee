# CORE CLOCK
# Scan shift runs every register from clk at 100 MHz, the configuration registers included.
create_clock -name clk -period 10000 [get_ports clk]

# SCAN ENABLE
# Shift mode holds every scan flop on its scan input, and the test enable holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# UNCERTAINTY
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# CLOCK TREE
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

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set data_inputs [get_ports -filter "direction == input" {ffe_* cfg_clk_en s_axi_* scan_en scan_in*}]
set_input_delay {*}$core_clock -max 4000 $data_inputs
set_input_delay {*}$core_clock -min 0 $data_inputs
set_output_delay {*}$core_clock -max 4000 [all_outputs]
set_output_delay {*}$core_clock -min 0 [all_outputs]

# RESETS
# rst_n and cfg_rst_n are asynchronous at their pins and enter two-stage synchronizers. They are timed
# from the pin itself, and one cycle of the functional clock bounds the wire to the first stage.
set_input_delay -clock clk 0 [get_ports {rst_n cfg_rst_n}]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

# An asynchronous pin has no hold relation to the clock, and its synchronizer takes any edge.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
