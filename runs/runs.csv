run,commit,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,std_cells,note
synthesis_k9,ec8b231,synthesis,1.0,,,,,8709.8,43855,estimate of the synthesis tool with a 10% late derate; 8.2% SLVT
placement_trial,f2cf9f6,placement,-22.4,-82.8,,0,,7423.7,48111,ideal clocks; congestion 21.6% average with no overflow; utilization 53.0% at the start and 54.8% placed
bank_entry_copies,616d83d+patch,placement,-53.3,-809.4,,,,,,one copy of the table entries in use for each tap's multipliers; worse than the trial; not kept
first_route_k9,c545baa,final,28.3,0,9.1,0,0,7801.8,51649,flow timing with both corners; sign-off layout timing and decks pass; 4944 buffers; SLVT 6.3%
route_k8,efd4042,final,21.6,0,4.8,0,0,,47008,eight taps: 2992 under the target against 1649 over at nine; NUM_TAPS back to 9
signoff_first,528d667,signoff,35.4,0,9.8,0,0,7801.8,51650,SIGNOFF PASS in both modes at SS TT FF; power 46.2 mW; IR 1.02%
route_solved_die,2bb38e0,final,,,,0,135,,,die solved from the netlist moved to 173.61 um; 135 spacing markers at the keep-out edge; outline frozen next
signoff_stop,01c6047,signoff,29.5,0,8.8,0,0,7783.0,51698,configuration-reset stop; outline kept at its frozen value; SIGNOFF PASS; power 46.5 mW; IR 0.82%
placement_units,01c6047,final,29.5,0,8.8,0,0,,51698,placement by unit drawn and compared with the floorplan; sign-off slack of run signoff_stop
copies_fenced,01c6047+trial,final,24.3,0,4.9,0,0,,52126,product copies held to their thirds; mean of seeds 1 to 3; wire +11%; not kept
release_1_0,8790f0e,signoff,29.5,0,8.8,0,0,7782.9,51699,clean make release; whole sign-off and --release SIGNOFF PASS; faults 5 of 5; hand-off checks pass; 79 min
eco_nearest_link,before 32a8831,eco repair,-163.9,,5.8,0,0,,,release 1.1 ECO first route; new flops after their nearest chain flop put a long scan wire on monitor outputs; the ripple-like monitor adder misses; repair stopped on a moved start cell
eco_chain_detour,before 32a8831,eco route,-123.8,,-12.5,0,0,,,new flops in the chain link they lengthen least; far chains put long scan wires on datapath flops (g_path[15] sum_soft)
eco_chain_starts,before 32a8831,eco route,-118.5,,1.9,0,0,,,new flops at each chain's start behind a scan buffer; only the monitor accumulator misses
eco_slvt_monitor,32a8831,eco final,13.6,0,4.4,0,0,7864.9,52298,monitor gates in SLVT and two repair rounds; whole sign-off FAIL on parasitics power ir: 196 nets of the new registers unannotated (unescaped names); 27 checks passed
eco_escaped_names,767c4b9,eco final,2.8,0,4.5,0,0,,52311,new registers named as the start database names them; after route -75.1 setup -11.9 hold; three repair rounds; parasitics slack power ir frozen pass
release_1_1,f758d48,signoff,1.5,0,3.0,0,0,7855.9,52211,clean make release; whole sign-off and --release SIGNOFF PASS with the frozen table; 512 cells added none moved; DRC seeds 0 to 10 pass; 107 of 133 touched windows checked
spare_islands,2bf5794,final,20.6,0,8.2,4,0,7925.8,52640,47 spare islands of 18 cells (846); 51794 cells without them; tree 6 levels and mean clk arrival 208.7 ps at SS against 5 and 178.9 without spares; structure equiv electrical pass
grid_stacks,332f4ef,gds,19.0,0,6.4,5,0,7868.6,52273,flow figures; macro stacks drawn by the grid script; deck seeds 2 3 4 7 pass with no M5.W.2 M7.W.2 or M8.W.3 marker; 11 of 32 stack windows checked; static drop 0.93% VDD and 0.88% VSS
repair_loop,5bdcbca,final,52.4,0,11.3,,0,7871.3,52084,no spares; repair after routing timed in plain timing sessions on the sign-off's extraction; one round (62 hold buffers); sign-off slack and electrical on this layout: setup 52.4 hold 11.3 ps
spares_37,872e30f,final,58.5,0,12.1,9,0,8017.4,53151,37 spare islands of 17 cells (629); one repair round (90 nets); flow figures from the sign-off's extraction; starting utilization 53.35% without spares
signoff_spares,872e30f,signoff,58.5,0,11.3,9,0,8019.1,53190,whole sign-off of the spare layout before the grid's drawn macro stacks: 29 checks pass; record fails only on the figures recorded for release 1.1 (cell area and setup slack); IR 1.41%; clk insertion 212.8 ps at SS against 201.6 in 1.1
grid_rail_stacks,4fb903f,gds,45.5,0,11.7,11,0,7984.5,53018,rail stacks drawn by the grid script at all 6796 crossings; 1364 rise on M7 to an M8 strap and 1192 to a pad clear of it; router 0 markers; repair loop met its goals after one round (func SS setup +52.9 and FF hold +12.3)
grid_rail_stacks_drc,4fb903f,signoff,,,,,0,,,deck seeds 2 3 4 7 pass; grid markers M8.W.2 V4.M5.AUX.2 M8.S.8 M8.S.6 from 8644 4322 824 408 to none; V5.M6.AUX.2 701 and V7.M8.AUX.2 1129 left at the macro stacks and the strap landings
grid_rail_stacks_ir,4fb903f,signoff,,,,,,,,grid and ir pass; static drop 1.19% VDD (8.30 mV) and 0.75% VSS (5.22 mV)
release_2_0,b8067a4,signoff,52.9,0,12.3,11,0,7986.3,53057,clean make release: whole sign-off and --release SIGNOFF PASS (28 and 29 checks); own checks and hand-off checks pass; drop-in check FAIL on the hand-off abstract (VSS strap ends and obstructions beside the keep-out); 96 min
drc_draws_2_0,b8067a4,signoff,,,,,0,,,deck alone with seeds 1 to 22 beside the sign-off's seed 0: 23 draws on the release layout all pass; 172 of 198 windows checked; grid markers only in V7.M8.AUX.2 and V5.M6.AUX.2
vss_strap_ends,9db7abd,signoff,52.9,0,12.3,11,0,7986.3,53057,VSS M9 straps end 40 nm past the outermost rail as in 1.1; only grid lines of the final DEF change; placed abstract passes the drop-in check; hand-off abstract fails on the keep-out only; whole sign-off SIGNOFF PASS 29 checks
reference_2_0,9db7abd,routed,52.9,0,12.3,,0,7986.3,53057,make eco-reference in a clean clone of the release 2.0 commit: final DEF sha256 45a4d7db...; recorded in eco/release_2_0.sha256 as the start of 2.1
eco_2_1_m2_m5,319d196,signoff,51.6,0,12.3,,0,7986.3,53057,first 2.1 route on M2 to M5 (bound 62; 0 router markers); about 450 clock sinks moved up to +1.65 ps by coupling to clock wires on M4 and M5; whole sign-off all checks pass but record (run without --record); route moved to M2 and M3
eco_2_1_m2_m3,ca6fb29,routed,52.9,0,12.3,,0,7986.3,53057,"2.1 route on M2 and M3 (bound 62: 54 changed 6 released 2 drop-in; 0 router markers); clock sinks within 0.24 ps; a frozen check with M1 in its layers failed on the V1 enclosures (55 changes), so M1 left the list in this commit"
release_2_1,ca6fb29,signoff,52.9,0,12.3,,0,7986.3,53057,clean make release of 2.1: 2.0 rebuilt to its hash; ECO bound 62; whole sign-off --record SIGNOFF PASS 29 checks; own checks and faults pass; --release SIGNOFF PASS 30 checks; hand-off checks and drop-in on both abstracts pass; 143 min beside CI and DRC draws
drc_draws_2_1,ca6fb29,signoff,,,,,0,,,deck with seeds 0 (release run) 1 2 3 4 7 and 10 to 20 on the 2.1 layout: 17 draws all pass; 39 of 41 touched windows checked; x16y8 and x15y9 unchecked; seeds 5 6 8 9 21 to 23 not run
ci_2_1,ca6fb29,ci,,,,,,,,"clean clone with an empty HOME: .ci/run passed (ci: 19 passed, 0 failed) in 30.5 min beside the release run and DRC draws"
power_2_1,ca6fb29,signoff,,,,,,,,measurement only and no layout trial (make power-2-1 on a clean clone of the release with its sign-off run): 46.85 mW at TT; macros 14.65; tree 4.46 (leaf buffers 3.90); registers 15.55 of which clock part 9.82; combinational 12.18; bank operand product and copy registers 2298 at 2.86 mW with a new value in 13.5% of cycles; sweep busy 3208 of 3653 cycles
power_2_1_gating,ca6fb29,signoff,,,,,,,,bounds from the same measurement and no layout trial: inferred gating on load enables 1.14 mW (row write register 0.79); the specification's bank enables 0.41 mW; per-tap operand product and copy gating 2.99 mW (2.36 without the leaf buffers' share)
power_2_1_flow,ca6fb29,signoff,,,,,,,,OpenROAD report_power on the 2.1 layout with the sign-off's activity: 34.844 mW on the sign-off's extraction against 34.853 (macro pins) and 35.311 on the router's extraction (+1.3% switching); the 12 mW macro share left out of both
revision_pairs_3_0,2f4776c,placement,-9.1,-23.8,,1,,7499.7,49252,16 REVISION tie pairs fixed 0.27 to 0.44 um from their read data registers (reach 3 um) with every bit net on its one tie cell; held before the global placement the same netlist placed at -55.3 ps; placed netlist proved equal to the RTL and unequal at s_axi_rdata[0] to its 0x0301 copy; early sign-off PARTIAL with 5 of 5 passing; CI flow steps 8.0 min and faults 2.1 min
ci_3_0,53617ff,ci,,,,,,,,"clean clone with an empty HOME: .ci/run passed (ci: 14 passed, 0 failed) in 16.8 min, beside a faults run of the sign-off at 6 jobs (17 of 17, 598 s)"
corner_base_3_0,c6b0e41,final,45.9,,12.1,0,0,8048.6,53533,"flow of c6b0e41 on its per-tap gated RTL, the baseline of run record ""Clear corner and tie-high spares in the release 3.0 layout"": one repair round (122 nets); 2 nets with 6 shapes below M8 in the released abstracts' clear corner, so the hand-off abstract fails the drop-in check against 1.1 and 2.1; placement -4.1 ps at ideal clocks; flow figures from the sign-off's extraction"
corner_ties_3_0,8df773e,final,52.8,,8.3,8,0,8088.5,53967,"blockages on M1 to M7 one spacing inside 2.1's clear corner and a TIEHIx1 in each of the 37 spare islands (666 spares): no wire below M8 in the corner, drop-in passes against 1.1 and 2.1 on the placed and hand-off abstracts; no repair round; one spare output closed; placement -24.9 ps at ideal clocks, from the tie-high cells alone; flow figures from the sign-off's extraction"
trial_t0_3_0,c4ed101,signoff,47.3,,7.4,,,,52813,"trial T0, the 3.0 RTL with no new gating, routed and judged by the sign-off's power and slack checks alone: 46.639 mW at TT; hold goal missed at an AXI input in shift mode (FF); rebuilt from its commit on 2026-12-21 to the same figures; std_cells from the power table without fill, decap and tap cells"
trial_t1_3_0,2238610,signoff,47.1,,11.9,,,,52852,"trial T1, clock gating inferred by synthesis on load enables (make CLOCK_GATING=on, ICGx1 RVT, 4 bits at least): 15 gates on three small groups, 46.835 mW at TT, under 0.1 mW saved; left out"
trial_t2_3_0,c6b0e41,signoff,45.9,,12.1,,,,53612,"trial T2, per-tap gates of the bank (55): 44.240 mW at TT, the gated groups saving 2.77 mW of a 2.99 mW bound; worst hold a scan link between product copies at FF; taken"
trial_t3_3_0,797dceb,signoff,45.2,,12.1,,,,53494,"trial T3, T1 and T2 together (make CLOCK_GATING=on): 43.888 mW at TT; the inferred gates save what T1's do, the rest is the placement; left out"
release_3_0,4a03716,signoff,45.2,0,11.8,4,0,8032.9,53807,"release 3.0 from a clean clone by make release: T2 with 9 row write gates, clear-corner blockages, new grid stacks and a tie-high a spare island; whole sign-off SIGNOFF PASS 29 checks with the figures recorded, release bars SIGNOFF PASS 30 checks; 43.275 mW at TT; global route left 4 tracks of overflow on 4 gcell edges, detailed route 0 violations; std_cells with the 666 spares, without fill, tap and decap"
power_3_0,4a03716,signoff,,,,,,,,"make power-3-0 on the release layout and its whole sign-off: 43.275 mW at TT, 3.578 below 2.1; the 64 gates' groups save 3.531 mW of a 3.781 mW bound (row write register 0.778 of 0.786); gates 0.131 mW, 276 buffers below them 0.202 mW, enable logic and flags 0.049 mW"
ci_3_0_release,5797c52,ci,,,,,,,,"clean clone with an empty HOME: .ci/run passed (ci: 15 passed, 0 failed) in 13.0 min beside three DRC draws"
rebuild_2_1,ca6fb29,final,,,,,0,,,"clean clone of the 2.1 release commit: make eco-start rebuilt the 2.0 layout to its recorded hash in 7.6 min and make eco-final made the fix (62 nets on M2 and M3, 0 markers); final DEF SHA-256 79ed2f6e..., as 2.1's record; sign-off not run again"
drc_draws_3_0,4a03716,signoff,,,,,0,,,"deck alone with seeds 1 to 31 beside the sign-off's seed 0 on the release layout: 32 draws all pass; 169 of 198 windows checked by seeds 0 to 22 as in 2.0, 174 by all 32; 24 never (21 over the macro row, in the keep-out or beside them); no grid marker in V5.M6.AUX.2 or V7.M8.AUX.2 (2.0: 3,861); 169 spacing markers beside grid pads in rules the LEF does not give the router"
ci_3_0_final,dbd2820,ci,,,,,,,,"clean clone with an empty HOME: .ci/run passed (ci: 15 passed, 0 failed) in 14.4 min beside nine DRC draws"
cfg_port_pin_gating,332b5f7,synthesis,,,,,,,,"the pin itself gating the AXI port: early sign-off on the synthesized netlist with a multicycle path from cfg_rst_n to the five outputs fails constrained (port_hold at cfg_rst_n) and sdc (its input delay); a maximum delay from the pin counts the 1,030 ps output delay against 941 ps; replaced by the port synchronizer"
cfg_port_sync_first,078a049,final,50.6,0,12.0,0,,,,"first layout of the port synchronizer: flow timing after one repair round; the sign-off's electrical check fails cfg_rst_n (no port buffer: placement's repair buffer was taken out after the tree), mended in the clock tree stage"
release_3_1,cf15105,signoff,45.3,0,12.0,0,0,8086.6,54262,"clean clone make release: whole sign-off SIGNOFF PASS (29 checks, figures recorded), release bars SIGNOFF PASS (30 checks); 43.676 mW at TT (goal 44.5); hand-off model check fails on the AXI inputs' setup at SS (6.7 ps pessimistic, bound 3 ps); drop-in passes by hand; 55 min"
drc_draws_3_1,cf15105,signoff,,,,,0,,,"deck alone with seeds 1 to 20 beside the sign-off's seed 0 on the release layout: 21 draws all pass, 167 of 198 windows checked, 31 never (26 over the macro row, in the keep-out or beside them); 2 new stock-cell markers in LIG.SDT.S.8 inside the DFFASRHQNx1 cells"
ci_3_1,990227f,ci,,,,,,,,"clean clone with an empty HOME: .ci/run passed (ci: 15 passed, 0 failed) in 9.4 min beside two DRC draws"
ci_3_1_final,2016bc3,ci,,,,,,,,"clean clone with an empty HOME: .ci/run passed (ci: 15 passed, 0 failed) in 9.0 min"
