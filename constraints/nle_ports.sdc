# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports fec_*]
set_load 4 [get_ports -filter "direction == output" {s_axi_* scan_out*}]

# Budgets count from the mean clock arrival at the registers. Before the tree that is the clock itself,
# and after it the register nearest the mean, which at_mean_arrival picks at every corner.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set cfg_clock [at_mean_arrival cfg_clk]

# FFE INPUT
set_input_delay {*}$core_clock -max 376 [get_ports ffe_*]
set_input_delay {*}$core_clock -min 0 [get_ports ffe_*]

# FEC OUTPUT
set_output_delay {*}$core_clock -max 470 [get_ports fec_*]
set_output_delay {*}$core_clock -min 0 [get_ports fec_*]

# CONFIGURATION PORT
set_input_delay {*}$cfg_clock -max 1030 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$cfg_clock -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$cfg_clock -max 1030 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$cfg_clock -min 0 [get_ports -filter "direction == output" s_axi_*]

# CONFIGURATION PHASE
set_input_delay {*}$core_clock -max 470 [get_ports cfg_clk_en]
set_input_delay {*}$core_clock -min 0 [get_ports cfg_clk_en]

# SCAN PORTS
set_input_delay {*}$core_clock -max 470 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_clock -max 470 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

# RESETS
# rst_n and cfg_rst_n are asynchronous at their pins and enter two-stage synchronizers. They are timed
# from the pin itself, and one core cycle bounds the wire to the first stage, whatever the tree's depth.
set_input_delay -clock clk 0 [get_ports {rst_n cfg_rst_n}]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]

# An asynchronous pin has no hold relation to the clock, and its synchronizer takes any edge.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
