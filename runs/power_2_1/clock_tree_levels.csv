clock,level,buffers,gates,registers,macro_pins,buffer_mw,buffer_switching_mw
cfg_clk,1,1,0,0,0,0.00446764,0.00133217
cfg_clk,2,1,0,0,0,0.00807736,0.00507568
cfg_clk,3,3,0,0,0,0.0256862,0.0180456
cfg_clk,4,20,0,0,0,0.119478,0.0701651
cfg_clk,5,0,0,286,0,0,0
clk,1,1,0,0,0,0.0110972,0.00498859
clk,2,1,1,0,0,0.0202397,0.0142648
clk,3,4,0,0,0,0.0788809,0.0546137
clk,4,31,0,0,0,0.408354,0.265891
clk,5,274,16,0,0,3.76996,2.56934
clk,6,16,0,8006,0,0.0108262,0.00736208
clk,7,0,0,0,8,0,0
