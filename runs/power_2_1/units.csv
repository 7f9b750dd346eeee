unit,instances,registers,register_mw,register_clock_mw,macro_mw,other_mw,total_mw,by_connection
symbol path 00,960,120,0.288899,0.14392,0,0.319221,0.60812,840
symbol path 01,806,119,0.287966,0.143095,0,0.306205,0.594171,687
symbol path 02,866,119,0.285842,0.142869,0,0.27723,0.563072,747
symbol path 03,871,119,0.293573,0.142612,0,0.256035,0.549607,752
symbol path 04,835,119,0.292643,0.143205,0,0.281766,0.574409,716
symbol path 05,799,119,0.285282,0.141855,0,0.258466,0.543748,680
symbol path 06,781,119,0.288812,0.142531,0,0.274029,0.562841,662
symbol path 07,771,119,0.288483,0.142277,0,0.244072,0.532555,652
symbol path 08,924,119,0.288494,0.143113,0,0.290706,0.5792,805
symbol path 09,809,119,0.292179,0.143035,0,0.264972,0.557151,690
symbol path 10,798,119,0.291997,0.142677,0,0.249354,0.541351,679
symbol path 11,780,119,0.295898,0.142779,0,0.288025,0.583923,661
symbol path 12,782,119,0.291417,0.142273,0,0.258762,0.550179,663
symbol path 13,792,119,0.294657,0.143186,0,0.26719,0.561847,673
symbol path 14,798,119,0.291285,0.14257,0,0.29015,0.581435,679
symbol path 15,816,119,0.290219,0.142718,0,0.274836,0.565054,697
symbol path 16,766,119,0.291776,0.142836,0,0.251256,0.543033,647
symbol path 17,950,119,0.288651,0.143099,0,0.29015,0.578801,831
symbol path 18,790,119,0.287052,0.142543,0,0.239903,0.526954,671
symbol path 19,797,119,0.288412,0.142773,0,0.276569,0.564981,678
symbol path 20,784,119,0.289746,0.142582,0,0.273787,0.563533,665
symbol path 21,782,119,0.29778,0.143126,0,0.282178,0.579959,663
symbol path 22,777,119,0.290773,0.142732,0,0.256056,0.546828,658
symbol path 23,786,119,0.288047,0.142351,0,0.277159,0.565206,667
symbol path 24,773,119,0.289651,0.142848,0,0.297922,0.587573,654
AXI slave,961,106,0.0689255,0.0679023,0,0.0334359,0.102361,855
LMS engine,7989,1104,2.10647,1.32441,0,2.03134,4.13781,6884
clock tree,352,0,0,0,0,4.45707,4.45707,0
clocks and resets,31,11,0.0142514,0.0126241,0,0.00924962,0.023501,19
coefficient bank,13742,2542,3.2659,3.06243,0,1.01306,4.27896,11200
physical cells,68345,0,0,0,0,0,0,0
register file,684,146,0.0978393,0.0976713,0,0.00925355,0.107093,538
slicer,3636,768,1.92953,0.898371,0,1.57697,3.5065,2868
snapshot,4568,565,0.739111,0.718643,14.6497,0.670584,16.0594,3979
spares,709,74,0.0713982,0.0713965,0,0.00302233,0.0744205,80
