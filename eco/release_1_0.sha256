519cf67b8e98abdf75107436c167489f2b6e79d3e1c09cd2cf4c2fffe77056d6  constraints/nle_clocks.sdc
e2e60b40ea16eeb87d3ca58f1f182f5644e890a87514d71dd9dbaf2b031a3ba6  constraints/nle_func.sdc
8d6d235e27f20e57e49d44621ff4cae3bf78e817deb8f73bcb932b7f7e2add7d  constraints/nle_ports.sdc
231a22cd5e8891268740a1cee68f8093f2f1c3dae057c475b8cabacd2060f42e  constraints/nle_shift.sdc
2d54e9242def22b549dc008b055e7bb96695c76ecf46ed33d74427fee29bcada  flow/corners.tcl
72ec37bb5f5ae37bed73d13dd9f329dd8b6027f6d11798b641970c4bfa4c8e86  flow/cts.tcl
3e44d34429e7967002d78688c81169689816bee218cccb2f9a1cd744cbe9c8c8  flow/final.tcl
e9a8e89e9c9954038c0591239d5da8201cc5ba908fddbe894fecf1b4d3045c06  flow/floorplan.py
dc6bec9ec29e2a33f5f52e11a02a675c229f18aedac887e9fcfd11e3c839ed9e  flow/floorplan.tcl
c6313b724f9e259d2d402a8a4e985bd133aa186a3ac94d14e8733c001386db1d  flow/flow.mk
cff40d8af3fda54c893a51805162456256d03db935b0e4a5d2120f145d3066dd  flow/gds.py
93d46666f4c97ad484b4ac22d2cf171170ca1d87fe55c6f53904ea3e30dd42d5  flow/grid.tcl
b95d0aba7fc51fecd5a5964a2736cd4ee9ccf8777f64d5f716c25b0dd87680f7  flow/macros.tcl
469c324adbf2f2ffbc635ce310044781c0204ae7b1858d06cf84a6fee83b3ec6  flow/netlist.tcl
579b6e53b038fcdbf44dade99d83ee0f773dcde7bda020bb4e0ee84189059344  flow/pin_order.py
5e922867c9861fb9e7f65c83211c8a1a8a28f65c4649e4b31b8ba31bcd604725  flow/pins.tcl
41bf93f6e4dab341c72034b11b4e630493ed5379ef5bbee11463ebf3a5171891  flow/place.tcl
f82bd4ca11dc6edc2aab435c4f9ed24563b89dc319c144fbfbba1d3f3064b698  flow/reports.tcl
26d8312bae6f666f6c89cf3e5caf17994c1cb56200289841fed9c610a616d007  flow/route.tcl
4c48ffa1c76e72f6123e110dadaf8ebdc2802cbc91b18ee9e96307ad5f88b9ca  flow/scan_chains.tcl
6c2530c00fa78d57ae424ce2739cd11d5781766102f9e3c266e4efad15681bc2  flow/setup.tcl
1c22a94ca946f6651e0c6552a247566e0a465a9332b01ba2e6bf8acbeec928e6  pins/ffe_pin_order.csv
dbc978a77116b138c67209c579448cd81c8e55b0b8e7c5b39b871625cace7305  rtl/nle.sv
4ee89ceef3a5321d88c137d44602ad528170952c91c6ea01ff694a102d08d3f2  rtl/nle_axi_slave.sv
365afbcc50e676c57feeb73b3a4d92cb1e9f918d1b643d47d821dd12493dd8d6  rtl/nle_clock_gate.sv
32bc01b0323127c1ae5779d74e0c0a249a7652285918052561800f602ab31a9c  rtl/nle_coef_bank.sv
99e3ea89f6db15880cf50e6fc80df89a4b12557269ab8f85382ebec54e6dd9be  rtl/nle_level_slicer.sv
30dfee9cc13463ed4aeb1ecebb08e45e1fe21cf2a5dae4cd207425b743cef9d7  rtl/nle_lms_engine.sv
66b2f3f12e95ca5aa8338172536e4a9329277befb792d754d3042bf54bbad54f  rtl/nle_regs.sv
8385ec8c1b723e403cfac3ad2049a19f3968d02a6fe96d8f7e5dc21b5878cfe2  rtl/nle_reset_sync.sv
f80cb986f520bd444a9f5da9fae4cc2674028bf23a9446dc7679299c874abb26  rtl/nle_snapshot.sv
32983fe73f6ecb10e6cac68e5d0e4d603b96d1eda4dd42a52f80f1f50815812e  rtl/nle_sram_128x64.sv
2595ecb0960008597abadfaba665809c8d204b4a6020ed10dd6111fd687b775e  rtl/nle_symbol_path.sv
4ef5f4d262aa09607a11c719702663b972f1fefc5539f5ef047609e8fb9a726b  scripts/cell_list.py
f02b0b44cde7578bc814c0b014dd42c123ee0516cad3fbab1bda1147f5fe54bc  tools/hooks/cts.tcl
a268f5ccfb5029ce7963433d104189eee5a7dcec2f5e837a275de90d54243bdd  tools/synth.tcl
4b4d49a5a145b598b3e561e24807d80ead9ef184d648db1ed1a213ba4ef42368  tools/tools.mk
9c2ff141ab9e102fbd4515175378542f31698e7ecd47af18cecebdbfec65c22f  build/pnr/final.def
