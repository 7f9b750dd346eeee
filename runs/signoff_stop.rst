Sign-off after the configuration-reset stop
===========================================

A configuration reset during a sweep used to leave the engine adapting with the default settings.
The engine now stops one core cycle before the registers change (design review R17). The change
adds a stop input to six valid and control registers of the engine and one to the pending sweep,
so the layout was rebuilt from synthesis and signed off again.

First layout: the die moved
---------------------------

The floorplan solved the die from each netlist's cell area. Synthesis now gave 44,045 cells (43,855
before), the solved die grew from 173.502 to 173.61 um wide, and the keep-out's west edge moved onto
the power straps. The router's check at the final stage stopped the flow::

    Error: final.tcl, 42 final: 135 design rule markers, see build/pnr/reports/final_drc.rpt
    violation type: Metal Spacing
        srcs: net:VDD obstruction:
        bbox = (148.5470, 83.4300) - (148.6080, 83.4570) on Layer M5

The outline was handed over at RTL freeze, so it should not follow the netlist. The floorplan now
keeps it as a constant and reports the solved outline beside it. The second layout, of commit 01c6047,
has the same die as before and routed with no marker.

Whole sign-off
--------------

``signoff run signoff/nle.toml -j 8 --record`` on the layout of commit 01c6047 (RTL of commit
2bb38e0, bench of commit f66a72a) took 27 minutes and ended in SIGNOFF PASS. The project's own checks
(``make own-checks``) and the hand-off check pass on the same layout. Lines from the report::

    PASS  slack        36 of 36 items passed, 305 s
    PASS  bench        12 of 12 items passed, 602 s
    PASS  drc          3 of 3 items passed, 1314 s
            note: 19864 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1422 s
            note: survivor 7 (all): rtl/nle_clock_gate.sv:9: u_snapshot.g_macro[5].u_sram.u_write_clock_gate.enable stuck at 1 ...
    PASS  rtl          7 of 7 items passed, 1558 s
            note: not a full proof: 534 of 25946 compare points rest on 20000 random cycles ...
    SIGNOFF PASS nle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========================  ==========================
figure                             commit 528d667              commit 01c6047
=================================  ==========================  ==========================
synthesized cells                  43,847                      44,037
routed standard cells              51,650                      51,698
setup slack, func SS               35.4 ps                     29.5 ps
hold slack, func FF                9.8 ps                      8.8 ps
setup slack, shift SS              859.6 ps                    866.0 ps
port register skew                 7.6 ps                      7.8 ps
clock slew                         26.3 ps                     23.6 ps
power, workload at TT              46.2 mW                     46.5 mW
static IR drop                     1.02%                       0.82% (5.7 mV)
coverage, lines and branches       100%, 99.5%                 100%, 99.5%
mutants caught                     29 of 30, 20 of 20          29 of 30, 20 of 20
utilization at the start, routed   52.96%, 56.9%               53.04%, 56.8%
SLVT share                         6.3%                        7.7%
=================================  ==========================  ==========================

The worst setup path is still inside the coefficient bank (``entries_in_use`` to
``product_registers``), and the worst hold path at FF is now on a scan shift path in the engine's row
register. The new path from the configuration reset into the engine does not appear among the worst.
What the run leaves as estimates is unchanged from the run record "First whole sign-off": typical-only
macro views, 534 compare points on random cycles, the DRC deck on 40 of 198 windows, and the one
surviving mutant.
