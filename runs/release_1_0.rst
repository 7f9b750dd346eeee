Release 1.0
===========

Release 1.0 is commit 8790f0e, tagged ``v1.0``. Since the last whole sign-off (commit 01c6047, run record
"Sign-off after the configuration-reset stop") the RTL and the layout scripts are unchanged, and the
layout rebuilt from them is the same file (the final DEF has the same checksum). What changed is
around them: the locked limits now hold the outline as a goal, the bench holds the macro clocks and a
configuration reset at a pending sweep's start, the sign-off plants five faults from the design
review, and the hand-off views gained stand-alone constraints and a check of the timing models.

The run
-------

A clean clone of the commit, with an empty build folder, ran ``make release``:

==========================================  ==========  =========================================
step                                        minutes     result
==========================================  ==========  =========================================
synthesis to GDS                            4           44,037 cells synthesized, 51,699 routed
whole sign-off, ``--record``                32          SIGNOFF PASS
project's own checks (``make own-checks``)  3           pass
release bars, ``--release``                 26          SIGNOFF PASS
hand-off views and their checks             15          pass
all                                         79
==========================================  ==========  =========================================

The recorded figures equal those of runs/signoff.csv from commit 01c6047, so that file is unchanged.
Lines from the whole sign-off's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  drc          3 of 3 items passed, 1373 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 19864 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1454 s
            note: survivor 7 (all): rtl/nle_clock_gate.sv:9: u_snapshot.g_macro[5].u_sram.u_write_clock_gate.enable stuck at 1 ...
    PASS  rtl          7 of 7 items passed, 1812 s
            note: not a full proof: 534 of 25946 compare points rest on 20000 random cycles ...
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 114 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and from the release bars, which also compared the figures with runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        12 of 12 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 1283 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       5 of 5 items passed, 108 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nle: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``make handoff-fault`` on the same views then saw each hand-off check fail on its bad input (a
renamed pin, an obstruction in the keep-out, a missing sign-off figure, a changed uncertainty and a
model arc made 20 ps longer).

Before and after
----------------

=================================  ==========================  ==========================
figure                             commit 01c6047              release 1.0
=================================  ==========================  ==========================
checks passed                      28                          29 (faults is new)
die area goal                      none                        18,832 um2, within 18,831
                                                               to 18,832
synthesized cells                  44,037                      44,037
routed standard cells              51,698 (flow's count)       51,699 (own check, with the
                                                               one tie cell)
setup slack, func SS               29.5 ps                     29.5 ps
hold slack, func FF                8.8 ps                      8.8 ps
setup slack, shift SS              866.0 ps                    866.0 ps
port register skew                 7.8 ps                      7.8 ps
clock slew                         23.6 ps                     23.6 ps
power, workload at TT              46.5 mW                     46.5 mW
static IR drop                     0.82% (5.7 mV)              0.82% (5.7 mV)
coverage, lines and branches       100%, 99.5%                 100%, 99.5%
mutants caught                     29 of 30, 20 of 20          29 of 30, 20 of 20
faults caught                      not listed                  5 of 5
whole sign-off, wall time          27 min                      32 min
signoff/pending                    locked_cells                empty
=================================  ==========================  ==========================

The faults check adds 114 s at eight jobs, at the end of the run, where it plants the five patches
of tests/faults/ in copies of the project and runs the bench run that each names. The goals check now
also holds the locked outline.

Hand-off
--------

``make handoff`` on the same layout built every view and passed its checks. The hand-off SDC, in a
plain timing session with the hand-off netlist and SPEF, gave the sign-off's worst setup and hold
slack with no difference in both modes at SS, TT and FF. The timing models gave each port group's
worst slack within 1 ps of the flat figure, except the AXI inputs' hold, 2.7 ps (SS) and 1.5 ps (FF)
below it.

What stays open
---------------

- Mutant 7, macro 5's write clock gate held on, survives the sign-off: it changes nothing at the
  ports. ``make macro-clocks`` catches it, and ``make macro-clocks-fault`` shows that.
- The macros have typical views only, so their timing carries a 10% derate and the macro power and
  the IR drop are estimates.
- The DRC deck ran on 40 of 198 windows, and the markers in stock-block rules are not judged.
- 534 compare points of the RTL comparison rest on random cycles.
- The timing models' AXI input hold is pessimistic by up to 2.7 ps against the flat timing.
