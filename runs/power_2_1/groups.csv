group,instances,internal_mw,switching_mw,leakage_mw,total_mw,note
"macros, own Liberty power",8,1.61047,0.00798664,1.0312,2.64966,"eight register file macros, typical view only"
"macros, the specification's share",8,0,0,0,12,"1.5 mW a macro, added by the sign-off"
clock tree cfg_clk level 1,1,0.00313116,0.00133217,4.31779e-06,0.00446764,
clock tree cfg_clk level 2,1,0.00299736,0.00507568,4.31779e-06,0.00807736,
clock tree cfg_clk level 3,3,0.00762944,0.0180456,1.11178e-05,0.0256862,
clock tree cfg_clk level 4,20,0.0492439,0.0701651,6.90847e-05,0.119478,
clock tree clk level 1,1,0.00610513,0.00498859,3.52159e-06,0.0110972,
clock tree clk level 2,1,0.00597143,0.0142648,3.52159e-06,0.0202397,
clock tree clk level 3,4,0.0242531,0.0546137,1.40864e-05,0.0788809,
clock tree clk level 4,31,0.142382,0.265891,8.18351e-05,0.408354,
clock tree clk level 5,274,1.19993,2.56934,0.000698449,3.76996,
clock tree clk level 6,16,0.00335798,0.00736208,0.000106145,0.0108262,
clock gates,17,0.00879896,0.000736664,4.40622e-05,0.00957969,the cfg_clk gate and the 16 macro clock gates
"registers, clock part",8292,,,,9.82305,each register's power with no toggle on its data pins and output
"registers, data part",8292,,,,5.72991,the rest of each register's power
combinational,44396,4.64798,7.47413,0.0612323,12.1833,"logic, repair, hold, port and spare gates"
physical cells,68345,0,0,0,0,"fill, decap and tap cells"
