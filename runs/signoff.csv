name,figure,value
nle,bench_latency_cycles,6
nle,bench_symbols_per_cycle,25
nle,bench_update_latency_cycles,10
nle,cell_area_um2,8032.91
nle,core_area_um2,18227.4
nle,die_area_um2,18831.9
nle,excepted_endpoints,8
nle,exceptions,6
nle,hold_slack_ns,0.011822
nle,latency_spread_cycles,0
nle,max_delays_ns,0.941
nle,period_ns,0.941
nle,power_mw,43.2748
nle,setup_slack_ns,0.045187
nle,synth_cells,44526
nle,timed_endpoints,36264
nle,wire_length_um,433183
