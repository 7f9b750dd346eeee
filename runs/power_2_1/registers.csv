group,unit,clock,registers,enable_registers,mw,clock_part_mw,data_part_mw,uw_per_register,load_duty,spec_duty,tap_duty,toggle_rate,gateable_mw,gates,saving_load_enable_mw,saving_spec_enable_mw,saving_tap_enable_mw,saving_tap_registers_only_mw
reset and phase registers,clocks and resets,clk,9,0,0.0129809,0.0113548,0.00162607,1.44232,1,,,0.111507,0.014434,1,0,,,
configuration reset synchronizer,clocks and resets,cfg_clk,2,0,0.00127057,0.00126931,1.2547e-06,0.635283,1,,,0.000273747,0.00159851,1,0,,,
slicer input registers,slicer,clk,451,0,1.09983,0.527257,0.572572,2.43865,1,,,0.498587,0.669273,15,0,,,
slicer region registers,slicer,clk,301,0,0.791216,0.352423,0.438794,2.62863,1,,,0.498157,0.448134,10,0,,,
slicer region history,slicer,clk,16,16,0.0384879,0.0186912,0.0197968,2.4055,0.990966,,,0.495346,0.0239286,1,0,,,
path rank 3 partial sums,symbol paths,clk,2125,0,5.23347,2.5696,2.66387,2.46281,1,,,0.453294,3.25766,67,0,,,
path rank 4 sum,symbol paths,clk,275,0,0.663634,0.324097,0.339538,2.41322,1,,,0.45467,0.412428,9,0,,,
path rank 5 transit,symbol paths,clk,275,0,0.737094,0.324063,0.413031,2.68034,1,,,0.454536,0.409801,9,0,,,
path rank 6 output,symbol paths,clk,301,0,0.625333,0.351845,0.273489,2.07752,1,,,0.492387,0.442485,10,0,,,
bank step copies,coefficient bank,clk,10,0,0.0169122,0.0169012,1.10624e-05,1.69122,1,,,8.21241e-05,0.0202962,1,0,,,
bank weight accumulators,coefficient bank,clk,180,180,0.307973,0.217621,0.090352,1.71096,0.878456,0.878456,,0.170125,0.280327,9,0.0296282,0.0296282,,
bank table accumulators,coefficient bank,clk,54,54,0.0800636,0.0673987,0.0126648,1.48266,0.878456,0.878456,,0.0924506,0.0861772,3,0.008993,0.008993,,
bank weights in use,coefficient bank,clk,108,0,0.142299,0.135951,0.00634722,1.31758,1,0.881467,0.104724,0.0235828,0.173096,9,0,0.0160736,0.150524,0.11727
bank entries in use,coefficient bank,clk,30,0,0.0503935,0.0501254,0.000268109,1.67978,1,0.881467,0.0171548,0.0025641,0.0606394,3,0,0.00570644,0.0581178,0.0477842
bank product registers,coefficient bank,clk,432,0,0.533717,0.515012,0.018705,1.23546,1,0.881467,0.134775,0.0183468,0.65635,14,0,0.0708862,0.560978,0.438688
bank south copy,coefficient bank,clk,432,0,0.533945,0.514842,0.0191031,1.23598,1,0.881467,0.134775,0.0183468,0.65198,14,0,0.0703682,0.557197,0.438542
bank middle copy,coefficient bank,clk,432,0,0.533949,0.514842,0.0191071,1.23599,1,0.881467,0.134775,0.0183468,0.651216,14,0,0.0702777,0.556536,0.438542
bank north copy,coefficient bank,clk,432,0,0.536797,0.514818,0.0219793,1.24259,1,0.881467,0.134775,0.0183468,0.65033,14,0,0.0701726,0.555769,0.43852
bank engine copy,coefficient bank,clk,432,0,0.529851,0.514919,0.0149316,1.22651,1,0.881467,0.134775,0.0183468,0.650333,14,0,0.070173,0.555772,0.438608
engine sweep control,LMS engine,clk,17,10,0.0260303,0.0203525,0.00567778,1.53119,1,,,0.125811,0.0260092,1,0,,,
engine row register,LMS engine,clk,500,0,0.804514,0.585275,0.219239,1.60903,1,,,0.226715,0.744413,16,0,,,
engine row gap mark,LMS engine,clk,1,1,0.0012849,0.00128487,3.30832e-08,1.2849,0.0361347,,,0,0.0016097,1,0.00105777,,,
engine e0 symbol stage,LMS engine,clk,22,0,0.0438207,0.0261496,0.0176712,1.99185,1,,,0.357663,0.0332792,1,0,,,
engine e1 region history,LMS engine,clk,35,0,0.0920704,0.0469668,0.0451036,2.63058,1,,,0.423542,0.0585703,2,0,,,
engine fill count,LMS engine,clk,4,4,0.00514772,0.00513845,9.27014e-06,1.28693,0.877087,,,0.00109499,0.00647766,1,0.000302416,,,
engine sample parity count,LMS engine,clk,16,16,0.0205665,0.0205665,4.3656e-08,1.28541,0.00465371,,,0,0.0258576,1,0.0252435,,,
engine estimate parity count,LMS engine,clk,16,16,0.0205569,0.0205567,1.87357e-07,1.2848,0.00465371,,,0,0.0259693,1,0.0253547,,,
engine e2 partial sums,LMS engine,clk,85,0,0.190436,0.102918,0.0875178,2.24042,1,,,0.407123,0.1295,3,0,,,
engine e3 soft value,LMS engine,clk,11,0,0.0244743,0.0134323,0.011042,2.22494,1,,,0.39778,0.0170078,1,0,,,
engine e4 error and weight sums,LMS engine,clk,60,0,0.163356,0.0805464,0.0828096,2.7226,1,,,0.403052,0.101154,2,0,,,
engine e5 gradients,LMS engine,clk,259,0,0.571558,0.30699,0.264569,2.20679,1,,,0.407042,0.394237,9,0,,,
engine error monitor stages,LMS engine,clk,34,0,0.0700188,0.0416546,0.0283643,2.05938,1,,,0.284431,0.0528894,2,0,,,
engine error monitor sums,LMS engine,clk,44,44,0.0726315,0.0525746,0.020057,1.65072,0.878456,,,0.163303,0.0670312,2,0.00715969,,,
snapshot capture control,snapshot,clk,6,2,0.00764722,0.00764311,4.10694e-06,1.27454,1,,,0.000319372,0.00961407,1,0,,,
snapshot capture row count,snapshot,clk,8,8,0.0103384,0.0101954,0.000143038,1.29231,0.0364084,,,0.00872569,0.0127593,1,0.011801,,,
snapshot row write register,snapshot,clk,519,519,0.680011,0.65969,0.020321,1.31023,0.0350397,,,0.0169697,0.823622,17,0.786368,,,
snapshot window read data,snapshot,clk,32,32,0.0411144,0.0411141,3.12415e-07,1.28483,0.00136874,,,0,0.0513471,1,0.0507831,,,
configuration registers,register file,cfg_clk,111,111,0.0721279,0.0721146,1.32931e-05,0.649801,0.00547645,,,4.19252e-05,0.0935974,4,0.0911097,,,
register file command toggles,register file,cfg_clk,4,4,0.00255378,0.00254585,7.93278e-06,0.638446,0.0131435,,,0.000958117,0.00336043,1,0.0028225,,,
register file reset delay,register file,cfg_clk,1,0,0.000642406,0.000641251,1.15455e-06,0.642406,1,,,0.000547495,0.000849486,1,0,,,
coefficient write data,register file,cfg_clk,25,25,0.0161279,0.0159958,0.000132077,0.645117,0.00657174,,,0.00148919,0.0219198,1,0.021282,,,
register file command edges,register file,clk,5,1,0.0063873,0.0063738,1.3495e-05,1.27746,1,,,0.000766493,0.0080294,1,0,,,
AXI control,AXI slave,cfg_clk,12,7,0.00839591,0.00761806,0.000777851,0.699659,1,,,0.0310703,0.00987951,1,0,,,
AXI write address,AXI slave,cfg_clk,12,12,0.00780519,0.00778123,2.39696e-05,0.650433,0.00766703,,,0.000570307,0.0102566,1,0.00968421,,,
AXI write data,AXI slave,cfg_clk,36,36,0.0231814,0.0230814,9.99862e-05,0.643927,0.00766703,,,0.000980929,0.0302227,2,0.0290035,,,
AXI read address,AXI slave,cfg_clk,12,12,0.00774061,0.00771706,2.35501e-05,0.645051,0.0854326,,,0.000570307,0.010461,1,0.00907351,,,
AXI read decision,AXI slave,cfg_clk,2,2,0.00128714,0.00128714,2.4442e-09,0.643571,0.0854326,,,0,0.00173378,1,0.00109189,,,
AXI read data,AXI slave,cfg_clk,32,32,0.0205152,0.0204174,9.78008e-05,0.641101,0.0865279,,,0.00142862,0.0292706,1,0.0262441,,,
spare flops on clk,spares,clk,37,0,0.0475399,0.0475391,7.80009e-07,1.28486,,,,0,0.0597955,2,,,,
spare flops on cfg_clk,spares,cfg_clk,37,0,0.0238583,0.0238574,9.0779e-07,0.64482,,,,0,0.0413418,2,,,,
