name,figure,value
nle,bench_latency_cycles,6
nle,bench_symbols_per_cycle,25
nle,bench_update_latency_cycles,10
nle,cell_area_um2,8086.64
nle,core_area_um2,18227.4
nle,die_area_um2,18831.9
nle,excepted_endpoints,16
nle,exceptions,6
nle,hold_slack_ns,0.011955
nle,latency_spread_cycles,0
nle,max_delays_ns,0.941
nle,period_ns,0.941
nle,power_mw,43.6763
nle,setup_slack_ns,0.045258
nle,synth_cells,45082
nle,timed_endpoints,36270
nle,wire_length_um,443676
