Release 2.1
===========

Release 2.1 is commit ca6fb29, which a clean clone took through ``make release``. It is a metal-only
fix of release 2.0 on the spare cells that 2.0 placed (specification, section Release 2.1): a
CTRL.SWEEP that meets a busy or pending sweep is refused with SLVERR, REVISION (0x0FC) reads
``0x0000_0201``, and the wires that put 2.0's abstract into the corner beside the keep-out that
release 1.1's abstract left clear are rerouted under a routing blockage. Every cell, the clock tree
and the power grid are 2.0's.

The run
-------

A clean clone of the commit, with an empty build folder, ran ``make release``:

==========================================  ==========  =========================================
step                                        minutes     result
==========================================  ==========  =========================================
2.0 synthesis to final DEF, start check     12          final DEF sha256 45a4d7db..., as recorded
ECO: patch, route, final, GDS, timing       6           bound 62, 0 router markers, setup +52.9 ps
whole sign-off, ``--record``                38          SIGNOFF PASS, 29 checks
own checks, their faults, comparison        19          pass
release bars, ``--release``                 47          SIGNOFF PASS, 30 checks, record compared
hand-off views, their checks, drop-in       22          views, their checks, drop-in checks pass
all                                         143         make release ended without error
==========================================  ==========  =========================================

CI on a clean clone of the same commit and DRC draws in the working tree ran beside it, so the
minutes are longer than on a quiet machine.

The clone sat outside the project's parent folder, so the sign-off's lock check had nothing to
compare there (N/A); ``signoff run --only lock`` in the working tree compared the limits and passed.
The rebuilt 2.0 final DEF had the recorded hash (``make eco-start``), and the 2.1 final DEF the same
SHA-256 (``79ed2f6e...``) in the clone and in the working tree, whose build gave the comparison, the
picture and the DRC draws below. Lines from the whole sign-off's report::

    PASS  frozen       14 of 14 items passed, 399 s
    PASS  slack        36 of 36 items passed, 461 s
    PASS  equiv        6 of 6 items passed, 278 s
    PASS  bench        14 of 14 items passed, 1471 s
    PASS  coverage     3 of 3 items passed, 1274 s
    PASS  ir           2 of 2 items passed, 1698 s
    PASS  drc          3 of 3 items passed, 1742 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 11161 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1808 s
            note: survivor 7 (all): build/eco/src/rtl/nle_clock_gate.sv:9: u_snapshot.g_macro[5].u_sram.u_write_clock_ga ...
    PASS  rtl          7 of 7 items passed, 1920 s
            note: not a full proof: 547 of 26239 compare points rest on 20000 random cycles (u_coef_bank.product_r ...
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       16 of 16 items passed, 358 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nle: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

and from the release bars, which also compared the figures with the runs/signoff.csv just written::

    PASS  frozen       14 of 14 items passed, 283 s
    PASS  drc          3 of 3 items passed, 1987 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       16 of 16 items passed, 524 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nle: 30 passed; not applicable: lock, antenna, rebuilt, levels

The goals judged 0 cells added, removed, moved and resized, ``nets_rerouted`` 62 against its bound of
62, setup +52.9 ps and hold +12.3 ps. The frozen check found base layers, placement, clock tree,
ports, pins, pin order, outline and the layers V0, V7, M8, V8, M9, V9 and Pad unchanged from the
rebuilt 2.0 DEF.

Patch and binding
-----------------

The patch (eco/patch.txt) is written at the D inputs of the four registers from nets of the routed
2.0 netlist. It has 21 gates, 11 on the read side (the 0x0FC decode of the read address in five,
from two address bits and four decode nets that 2.0 already had) and 10 on the write side.
scripts/eco_bind.py bound each to the nearest free spare of its kind within 20 um (cell centre to
cell centre) of everything that it drives:

========================  ======  ======  ==================  ===========
gate                      kind    island  spare               reach um
========================  ======  ======  ==================  ===========
read_address_7_6          nor2    i07     spare_i07_nor2_0    0.3
read_outer_zero           and2    i07     spare_i07_and2_0    0.7
read_outer_n              nand2   i07     spare_i07_nand2_0   17.0
read_inner_n              nand2   i08     spare_i08_nand2_0   0.3
read_revision             nor2    i08     spare_i08_nor2_0    18.1
read_issued_revision_n    nand2   i13     spare_i13_nand2_0   16.0
read_error_next           and2    i12     spare_i12_and2_0    5.2
read_load_without_error   nor2    i03     spare_i03_nor2_0    0.3
read_revision_load        and2    i03     spare_i03_and2_0    16.4
read_data_0_next          or2     i03     spare_i03_or2_0     12.7
read_data_9_next          or2     i02     spare_i02_or2_0     4.9
write_address_7_6         nor2    i18     spare_i18_nor2_0    0.3
write_upper_n             nand2   i18     spare_i18_nand2_0   16.4
write_inner_n             nand2   i17     spare_i17_nand2_0   0.3
write_upper_inner         nor2    i17     spare_i17_nor2_0    15.7
write_aligned_decide      and2    i17     spare_i17_and2_0    16.0
write_revision_n          nand2   i16     spare_i16_nand2_0   1.3
write_sweep_control       and2    i16     spare_i16_and2_0    0.7
write_decide_active       nor2    i16     spare_i16_nor2_0    1.0
write_error_next_n        aoi22   i16     spare_i16_aoi22_0   1.2
write_error_next          inv     i16     spare_i16_inv_1     9.1
========================  ======  ======  ==================  ===========

No 2.0 gate loses its load, since each register's old D net now feeds a patch gate, so nothing was
tied. The binding check passes and fails on each of its six fault cases (``make
eco-binding-fault``). ``make eco-equiv`` proved the patched netlist against the fresh 2.1 synthesis
before routing, by behaviour in 23 s and register by register in 4 s, both EQUIVALENT; no point
outside the four registers differs, the SV-276 reads included. The 2.0 routed netlist fails the same
proof at ``s_axi_bresp[1]``.

Before binding, ``make eco-endpoints`` read the 2.0 slack at SS of the 965 endpoints fed by the 31
existing nets of the bound (the 10 others are tie and scan-enable nets with no timed path, and 21
nets are new). None lies below the +20 ps goal::

    u_coef_bank.product_registers[17]$_DFF_P_/D    46.2 ps   via _025478_ (released over a bound spare)
    u_lms_engine.stage5_weight_sums[31]$_DFF_P_/D  50.1 ps   via _000346_ _000350_ (released)
    u_lms_engine.stage5_weight_sums[30]$_DFF_P_/D  50.5 ps   via _000346_ _000350_ (released)
    u_coef_bank.product_registers[14]$_DFF_P_/D    55.0 ps   via _025478_ (released)

The lowest endpoints come from held nets released over bound spares in the bank and engine, not
from the patch's own logic, whose endpoints read at least +146 ps.

Route
-----

The bound, written to build/eco/bound.txt before the route, holds 62 nets: 54 whose pins change
(21 new, the 4 old D nets, 20 tapped 2.0 nets and 9 tie-low nets), 6 held nets with M2 wires over a
bound spare's pins (``_000346_``, ``_000350_``, ``_008155_``, ``_021406_``, ``_025478_``,
``_028071_``) and the 2 nets with wires in the drop-in corner (``_006115_``, ``net4412``). The
held-wire route held 58,176 nets and routed the 62 on M2 and M3 in one pass, with 0 router markers.
Every held net's wiring equals 2.0's (scripts/eco_wiring.py), and the sign-off's ``nets_rerouted``
reads 62.

A first route on M2 to M5 ran the long patch wires beside the clock tree's M4 and M5 wires: about
450 clock sinks moved by up to +1.65 ps at SS and the worst setup fell from +52.9 to +51.6 ps. On M2
and M3 no sink moves by more than 0.24 ps and the mean arrivals stay within 0.01 ps, so the release
routes there. The rerouted nets lose the M4 to M7 pieces that they had, so those masks change by
removed shapes only:

=======  ========  ========
layer    added     removed
=======  ========  ========
V1       171       137
M2       728       283
V2       1,003     194
M3       562       192
V3       0         85
M4       0         85
V4       0         45
M5       0         61
V5       0         23
M6       0         17
V6       0         8
M7       0         4
=======  ========  ========

V0, M1, V7, M8, V8, M9, V9 and Pad are unchanged. The sign-off's frozen check reads its M1 from the
V1 vias' enclosures as well, so its ``layers`` list holds V0, V7 to V9, M8, M9 and Pad. The wire
length of the rerouted nets went from 570 to 1,132 um, and the new nets have 189 um.

.. image:: ../doc/eco_2_1.png
   :width: 100%

The drop-in mend put a routing blockage on M1 to M7 one minimum spacing inside the corner that 1.1's
abstract leaves clear, from (148.446, 83.291) um; the two nets in it rerouted outside, and the
blockage was taken away before the layout was written. The 2.1 hand-off abstract's clear corner now
starts at 83.255 um, and ``make dropin-final`` passes on the placed and the hand-off abstracts.

Before and after
----------------

Release 2.0's figures are those of its own whole sign-off (run record "Release 2.0"), on the same
2.0 layout that this tree rebuilt to the recorded hash; release 2.1's are this run's.

====================================  ========================  ============================
figure                                release 2.0               release 2.1
====================================  ========================  ============================
setup, func SS / TT / FF              +52.9 / +275.7 / +320.9   +52.9 / +275.7 / +321.0
hold, func SS / TT / FF               +32.1 / +20.3 / +12.3     +32.1 / +20.3 / +12.3
setup, shift SS / TT / FF             +868.4 / +894.6 / +906.3  +868.4 / +894.6 / +906.3
hold, shift SS / TT / FF              +32.1 / +20.3 / +12.3     +32.1 / +20.3 / +12.3
clock arrival, clk SS / TT / FF       212.7 / 155.4 / 123.3     212.7 / 155.4 / 123.3
standard cells (with spares)          53,057                    53,057
cells added, removed, moved, resized  n/a                       0, 0, 0, 0
spare gates used / free               0 / 518                   21 / 497
nets rerouted (bound)                 n/a                       62 (62): 41 rerouted, 21 new
layers changed                        none                      V1 to V6, M2 to M7
wire length                           425,640 um                426,392 um
DRC windows checked                   172 of 198 in 23 draws    39 of 41 touched, 17 draws
static IR drop, VDD                   1.19% (8.30 mV)           1.19% (8.30 mV)
power                                 46.9 mW                   46.9 mW
drop-in check, hand-off abstract      FAIL (5 items)            PASS
====================================  ========================  ============================

Slacks are in ps and arrivals are the sign-off's mean clock arrival in ps.

DRC
---

The sign-off's deck checks 40 of the die's 198 windows a draw, by seed. The ECO touched 41 windows
(a bound spare, a rerouted or new net; the comparison's list). Beside the release run's own draw
(seed 0, in the clean clone) the deck alone ran in the working tree with seeds 1, 2, 3, 4, 7 and 10
to 20 (``make drc-draws``), three side by side, on the same final DEF (SHA-256 ``79ed2f6e...``) and a
GDS written from it. The seeds were taken in the order that release 1.1's draws showed most of the
touched windows to be reached. All 17 draws passed, with no marker in a judged rule, and
``scripts/eco_windows.py`` places their cuts:

============  =======================
draws         touched windows checked
============  =======================
seed 0        10 of 41
+ 1, 3        25 of 41
+ 2, 4        32 of 41
+ 7, 10, 11   36 of 41
+ 12 to 14    38 of 41
+ 15 to 17    38 of 41
+ 18 to 20    39 of 41
============  =======================

Two touched windows were never checked: x16y8 and x15y9, beside the keep-out's south-west corner,
where the drop-in's two nets were rerouted (x counts from the west, y from the south). Neither was
checked by any of release 2.0's 23 draws either. The run stopped at 17 draws, short of the 24 that the
plan allows, because the session's time ran out; seeds 5, 6, 8, 9 and 21 to 23 were not drawn.
The router's own check found 0 markers on the whole die after the route and in the final stage.

What was not run or stays open
------------------------------

- The DRC draws stopped at 17 of the 24 that the plan allows, with x16y8 and x15y9 unchecked
  (section DRC).
- The ``grid_markers`` item stays in signoff/pending: the grid's own stacks keep their markers in
  the two rules that the sign-off does not judge, since a grid change would change the M6, M8, V5
  and V7 masks. It waits for the next base layout.
- M2 to M7 and V1 to V6 change, where the plan aimed at M1 to M5: removed pieces of rerouted nets
  change M4 to M7. Only routing that keeps those nets would keep those masks.
- The binding measures reach to the gates and registers that a gate drives, not to its sources, so
  some input wires run about 20 um (the read address bits to island i07).
- The patch's 21 gates exceed the plan's "about five" for the read decode alone; the write side's
  decode takes six more.
- The clock report's insertion delays equal 2.0's to its 0.1 ps step; the comparison's largest
  sink change is 0.24 ps.
- Carried from release 2.0: insertion delays 11.1 ps (``clk``) and 13.1 ps (``cfg_clk``) above 1.1's
  at SS, 547 RTL compare points on random cycles (549 in 2.0), typical-only macro views, mutant 7 (caught by
  ``make macro-clocks``), single AXI input ports in the models up to 18.1 ps from flat, the SV-276
  warnings, and the covered-pin count read on M2 only.
