First whole sign-off
====================

The whole sign-off (``signoff run signoff/nle.toml -j 8 --record``) ran on the layout of commit
528d667 at nine taps: the synthesized netlist, the final DEF and the merged GDS that ``make final gds``
built, in both modes at the SS, TT and FF corners. It took 27 minutes and ended in SIGNOFF PASS,
with the figures recorded in runs/signoff.csv. Lines from its report::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  drc          3 of 3 items passed
            note: 20553 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 7 (all): rtl/nle_clock_gate.sv:9: u_snapshot.g_macro[5].u_sram.u_write_clock_gate.enable stuck at 1
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 534 of 25946 compare points rest on 20000 random cycles (u_coef_bank.product_registers[0], ...)
    SIGNOFF PASS nle: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

=================================  ==============================  ==========================
figure                             sign-off                        limit
=================================  ==============================  ==========================
setup slack, func SS               35.4 ps                         0
hold slack, func FF                9.8 ps                          0
setup / hold slack, shift          859.6 ps / 9.8 ps               0
clock latency, skew (SS)           193 ps, 13.5 ps
port register skew                 7.6 ps                          47 ps (5% of the period)
clock slew, typical                26.3 ps                         60 ps
power, workload at TT              46.2 mW (macros 14.6 mW)
static IR drop                     1.02% (7.1 mV)                  3%
router violations, DRC             0, 0 judged                     0
coverage, lines and branches       100%, 99.5%                     90%
mutants caught                     29 of 30, 20 of 20 in control   85%, 70%
placed cells                       51,650                          about 50,000
utilisation (sign-off's basis)     55.6%
die                                173.502 x 108.54 um
die area                           18,832 um2
=================================  ==============================  ==========================

What it leaves open
-------------------

- The macros have typical timing views only, so paths through them carry a 10% derate and their
  figures, the macro power and the IR drop are estimates.
- The ``rtl`` comparison proved 25,412 of 25,946 points; 534 points, the bank's product registers
  behind the refresh multipliers, rest on 20,000 random cycles.
- The DRC deck ran on 40 of the die's 198 windows, and 20,553 markers in the 14 rules that stock
  blocks also break were not judged.
- Mutant 7 survives: the write clock gate of macro 5 held enabled. The macro still writes only when
  ``wen_in`` is high, so no port shows the change; only the macro's clock power does, which the
  ``power`` check counts but no bench can see. It is listed here as a known weakness of the bench.
- Glitch power is left out, because the activity comes from a simulation without cell delays.
