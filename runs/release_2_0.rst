Release 2.0
===========

Release 2.0 is commit 9db7abd, whose layout equals that of commit b8067a4, which a clean clone took
through ``make release``, except for the ends of the VSS M9 straps (section "After the release
run"). It is the block's second base layout: release 1.1's function, now in
rtl/ and tb/, laid out anew by the flow on the outline and pins of 1.1, with 629 spare cells in 37
islands, the grid's via stacks drawn by the grid script, and the timing margin of 1.0 restored
(specification, section Release 2.0).

The run
-------

A clean clone of the commit, with an empty build folder, ran ``make release``:

==========================================  ==========  =========================================
step                                        minutes     result
==========================================  ==========  =========================================
synthesis to GDS, one repair round          7.5         setup +52.9 ps, hold +12.3 ps (flow)
whole sign-off, ``--record``                33          SIGNOFF PASS, 28 checks
own checks                                  2.5         pass
release bars, ``--release``                 37          SIGNOFF PASS, 29 checks, record compared
hand-off views, their checks, drop-in       16          views and their checks pass; drop-in FAIL
all                                         96          make stopped at the drop-in check (exit 2)
==========================================  ==========  =========================================

The clone sat outside the project's parent folder, so the sign-off's lock check had nothing to
compare there (N/A); ``signoff run --only lock`` in the working tree, on the same files, compared
the limits and passed. The final DEF has the same checksum in the clone, in the working tree and in
the earlier four-thread run of the grid's run record, so the deck draws below, made on those, hold
for the released layout. Lines from the whole sign-off's report::

    PASS  grid         7 of 7 items passed, 45 s
    PASS  slack        36 of 36 items passed, 279 s
    PASS  equiv        6 of 6 items passed, 465 s
    PASS  bench        12 of 12 items passed, 854 s
    PASS  ir           2 of 2 items passed, 1347 s
    PASS  drc          3 of 3 items passed, 1458 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 11172 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1527 s
            note: survivor 7 (all): rtl/nle_clock_gate.sv:9: u_snapshot.g_macro[5].u_sram.u_write_clock_gate.enab ...
    PASS  rtl          7 of 7 items passed, 1668 s
            note: not a full proof: 549 of 26239 compare points rest on 20000 random cycles (u_coef_bank.product_r ...
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 311 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and from the release bars, which also compared the figures with the runs/signoff.csv just written::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  drc          3 of 3 items passed, 1589 s
            note: 11172 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 299 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nle: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Before and after
----------------

Release 1.0 and 1.1 figures are those of their run records. Slack by mode and corner is the whole
sign-off's.

=================================  ====================  ====================  ============================
figure                             release 1.0           release 1.1           release 2.0
=================================  ====================  ====================  ============================
setup, func SS                     +29.5 ps              +1.5 ps               +52.9 ps, bank product
                                                                               register
setup, func TT / FF                +276.5 / +321.9 ps    +238.9 / +298.7 ps    +275.7 / +320.9 ps
hold, func FF                      +8.8 ps               +3.0 ps               +12.3 ps, bank product
                                                                               register scan input
hold, func SS / TT                 +30.5 / +18.5 ps      +22.1 / +11.6 ps      +32.1 / +20.3 ps
setup, shift SS / TT / FF          +866.0 / +892.7 /     +866.1 / +892.8 /     +868.4 / +894.6 /
                                   +905.2 ps             +905.3 ps             +906.3 ps
hold, shift FF / TT / SS           +8.8 / +18.5 /        +3.0 / +11.6 /        +12.3 / +20.3 /
                                   +30.5 ps              +22.1 ps              +32.1 ps
clk insertion, SS / TT / FF        200 / 147 / 117 ps    201.6 / 147.8 /       212.7 / 155.4 / 123.3 ps
                                                         117.6 ps
port register skew, clock slew     7.8 ps, 23.6 ps       9.3 ps, 29.7 ps       4.7 ps, 27.1 ps
power, workload at TT              46.5 mW               46.8 mW               46.9 mW
static IR drop, VDD / VSS          0.82% / 0.69%         0.82%, worst rail     1.19% / 0.75%
synthesized cells                  44,037                44,207                44,207
routed standard cells              51,699                52,211                53,057; 52,428 without
                                                                               spares
starting utilization               53.04%                not remade            53.35%; 53.83% with spares
placed utilization                 not recorded          not remade            55.17%; 55.65% with spares
SLVT share                         7.7%                  8.4%                  8.7%, none sequential
scan chains                        508 and 509 flops     513 and 514 flops     518 flops each, 74 spare
                                                                               flops among them
DRC windows checked                40 (seed 0)           151 of 198 in 11      172 of 198 in 23 draws
                                                         draws
spare pins covered by wiring       no spares             no spares             796 of 2,035 (477 of the
                                                                               518 unused outputs)
coverage, lines and branches       100%, 99.5%           100%, 99.5%           100% (504), 99.5% (218 of
                                                                               219)
mutants caught                     29 of 30, 20 of 20    29 of 30, 20 of 20    29 of 30, 20 of 20
faults caught                      5 of 5                5 of 5                12 of 12
=================================  ====================  ====================  ============================

The release 1.1 figure of 151 windows is the count of the DRC window script over that release's
eleven draws; its run record counted only the windows that its ECO touched.

Timing: the flow against the sign-off
-------------------------------------

The router's timer reads some cells slower than the sign-off's, so after routing the flow writes the
layout, extracts it as the sign-off does and times it in plain timing sessions (design review R23).
Its table (reports/10_repair_slack.rpt) for the release::

    9_route: func  SS setup     52.9 ps  hold     32.1 ps
    9_route: func  FF setup    320.9 ps  hold      7.1 ps
    9_route: shift FF setup    906.3 ps  hold     10.2 ps
    10_repair_1: func  SS setup     52.9 ps  hold     32.1 ps
    10_repair_1: func  FF setup    320.9 ps  hold     12.3 ps
    10_repair_1: shift FF setup    906.3 ps  hold     12.3 ps
    repair: 10_repair_1 meets the goals

The routed layout missed the hold goal at FF by 0.9 ps, so one round ran: 43 endpoints below the
12 ps margin took 33 hold buffers and 90 nets were routed again. The round's figures equal the whole
sign-off's to the 0.1 ps (+52.9 ps setup, +12.3 ps hold). The same held on the layout without spare
cells (runs.csv, row repair_loop: +52.4 and +11.4 ps in the flow, +52.4 and +11.3 in the sign-off).
The flow's own final report, in the router's timer, reads +45.5 ps setup and +11.7 ps hold.

The margin comes back from the repair margins of 25 ps setup and 12 ps hold from the tree on, and
from a layout that no longer carries the ECO's constraints: the error monitor's accumulator, which
set 1.1's worst setup at +1.5 ps, is no longer among the ten worst endpoints at SS. The ten worst are
bank product registers, engine gradient registers and symbol path 1's sum, from +52.9 to
+56.9 ps.

Spare cells
-----------

The spare stage placed 37 islands of 17 cells (specification, section Release 2.0), 629 cells of
84.2 um2, all RVT. The spare check on the routed layout::

    PASS island contents: 37 islands, 629 spare cells, each island with 14 gates of the RVT list, a tie and scan flops
    PASS island clocks: a flop on clk and a flop on cfg_clk in every island
    PASS flops on the clock tree: 74 spare flops traced to the clk pin or through the configuration clock gate
    PASS reach: worst standard cell output6404 at 17.6 um from island i27, reach 20 um
    covered spare pins: 796 of 2035 (unused outputs 477 of 518, inputs 271 of 1406); by layer M1 0, V1 0, M2 796
    closed spare pins, every M2 track over the pin taken: 0 (unused outputs 0, inputs 0)

A first run with the plan's 15 um pitch over the west logic gave 47 islands of 18 cells (846), 0.62
point of utilization (run record "Spare islands in the release 2.0 layout"); the pitch was widened to
16.72 x 17.92 um and each island given one tie cell, which brought the count to the plan's 36 or so.
The spare flops are tree sinks from the start: the tree has 8,308 sinks, 352 buffers and six levels,
one more than without spares, which is most of the 11.1 ps that the insertion delay gained at SS over
1.1 (integration notes, section Releases).

doc/spare_islands.png shows the islands over the placement by unit (make spare-picture).

Power grid
----------

The grid script draws every via stack (run record "Macro grid stacks of release 2.0"). On the
released layout it drew 680 macro stacks and a stack at each of the 6,796 rail crossings, and checked
every pad against the M5 to M8 width rules. No draw of the deck found an M5.W.2, M7.W.2 or M8.W.3
marker at a grid stack. The static drop rose from 0.82% to 1.19% on VDD; the worst point lies at a
hold buffer on the west edge (1.3, 64.0 um), away from the stacks.

DRC
---

The sign-off's deck checks 40 of the die's 198 windows a draw, by seed. Beside the whole sign-off's
draw (seed 0) the deck alone ran with further seeds, two or three side by side (``make drc-draws``), 23 draws in all (a 24th,
seed 23, ran on the layout of 9db7abd after the strap ends changed and is not counted here):
seeds 2, 3, 4 and 7 on the grid's run of the same final DEF (run record "Macro grid stacks of release
2.0"), the others on the working tree's layout, whose final DEF has the release's checksum and whose
GDS has the same geometry (KLayout's layout comparison; only the time stamps differ). Every draw
passed, with no marker in a judged rule. ``make drc-windows`` places each draw's cuts on the die's
18 x 11 windows:

==========  ======  ===============  ==================
seed        result  new windows      windows so far
==========  ======  ===============  ==================
0           pass    40               40
1           pass    33               73
5           pass    15               88
6           pass    12               100
8           pass    15               115
9           pass    5                120
10          pass    11               131
11          pass    5                136
12          pass    5                141
13          pass    3                144
14          pass    3                147
15          pass    4                151
16          pass    2                153
17          pass    1                154
18          pass    3                157
19          pass    2                159
20          pass    3                162
21          pass    2                164
22          pass    3                167
2           pass    0                167
3           pass    2                169
4           pass    0                169
7           pass    3                172
==========  ======  ===============  ==================

Together the 23 draws checked 172 of the 198 windows. The 26 never checked are
x0y0 x1y0 x16y0 x0y1 x9y7 x13y8 x16y8 x17y8 x0y9 x2y9 x12y9 x13y9 x15y9 x16y9 x17y9 x0y10 x2y10
x3y10 x6y10 x7y10 x8y10 x9y10 x12y10 x13y10 x16y10 x17y10 (x counts from the west, y from the south; rows y9 and y10 lie
over the macro row and the keep-out, which the deck's draw reaches least).

Markers in rules that the sign-off does not judge, merged over the draws by rule and box and
attributed by ``make drc-markers`` (a marker is router wiring if it touches a routed wire or via on
its rule's layers, else the grid's or a pin's if it touches a special wire, via or pin, else the cell
that it lies in):

265682 marker lines in 23 draws, 47317 after merging; none in a judged rule.

=============  ========  ======  ======  ====
rule           markers   cell    router  grid
=============  ========  ======  ======  ====
V5.M6.AUX.2    23001     0       21392   1609
M1.S.2         8642      8642    0       0
LIG.S.4-5      8088      8088    0       0
M4.S.5         3949      0       3924    25
V7.M8.AUX.2    2252      0       0       2252
M5.S.5         1112      0       1015    97
LIG.LISD.S.7   144       144     0       0
V0.S.1         45        45      0       0
M4.S.3         34        0       11      23
M4.S.4         24        0       6       18
GATE.S.1       22        22      0       0
V1.S.4         4         4       0       0
all            47317     16945   26348   4024
=============  ========  ======  ======  ====

- Stock cell layout: M1.S.2, LIG.S.4-5, LIG.LISD.S.7, V0.S.1, GATE.S.1 and V1.S.4 lie inside the
  kit's cells.
- Router wiring: V5.M6.AUX.2 (the router's own V5 vias), M4.S.5 and M5.S.5.
- The grid script's shapes: V7.M8.AUX.2 and V5.M6.AUX.2 at the macro stacks, where four cuts share
  one M6 bar and one M8 bar, and V7.M8.AUX.2 where a rail of a strap's own net lands its V7 inside
  the M8 strap. A cut passes these rules only with an edge on an end of the bar above it. They are
  not fixed in this release and stand in signoff/pending (``grid_markers``). The width and strap
  spacing rules that the 1.1 grid broke (M5.W.2, M7.W.2, M8.W.2, M8.W.3, M8.S.6, M8.S.8, V4.M5.AUX.2)
  give no marker; release 1.1's grid gave 37,796 markers in nine rules over its eleven draws.
- Spacing beside grid pads, M4.S.3, M4.S.4, M4.S.5 and M5.S.5: these are rules that the technology
  LEF does not give the router (below), so routed wires may come that close to a pad.

Spacing rules of the deck that the technology LEF does not give the router (``make drc-spacing``),
listed and not mended by hand:

- V0, V1 and V2 spacings (23 to 30 nm) and M1.S.2 to M1.S.6;
- M4.S.5 and M5.S.5 (25 nm where a run is short), and V6.S.1-2-3 (45 nm against the LEF's 34);
- M2 and M3 S.2 to S.6, M4 to M7 S.2 to S.4, and M8 and M9 S.2 to S.8, which the LEF gives only to
  wide wires through its spacing table.

Hand-off and drop-in
--------------------

``make handoff`` in the clone built every view from the released layout and passed its checks. The
hand-off SDC, in plain timing sessions with the hand-off netlist and SPEF, gave the sign-off's worst
setup and hold slack to 0.000 ps in both modes at SS, TT and FF. The timing models gave each port
group's worst slack within 0.69 ps of the flat figure at SS and FF; single AXI input ports differ by
up to 18.1 ps (SS hold), as in the earlier releases. At SS the FFE inputs keep +305.3 ps of setup,
the FEC outputs +284.6 ps, the AXI inputs +503.2 ps and the AXI outputs +547.3 ps; at FF the FFE
inputs keep +12.6 ps of hold.

The drop-in check, the last step of ``make release``, failed on the hand-off abstract::

    note: the clear north-east corner of the abstract is 148.446 83.399 173.502 108.54, the table's keep-out 148.446 83.291 173.502 108.54
    DIFF keep-out: OBS M2 148.446 1.071 149.387 83.394 lies in the keep-out 148.446 83.291 173.502 108.54
    DIFF keep-out: OBS M3 135.792 82.973 149.382 83.309 lies in the keep-out 148.446 83.291 173.502 108.54
    DIFF keep-out: OBS M3 149.364 83.309 149.382 83.399 lies in the keep-out 148.446 83.291 173.502 108.54
    DIFF keep-out: OBS M4 148.321 1.248 148.931 83.304 lies in the keep-out 148.446 83.291 173.502 108.54
    DIFF keep-out: OBS M5 148.896 82.932 148.92 83.315 lies in the keep-out 148.446 83.291 173.502 108.54
    DIFF pin VSS: shapes M9 3.17 1.04 4.17 107.5; ... in the table, M9 3.17 1.071 4.17 107.469; ... in the abstract
    FAIL dropin: 6 differences between build/handoff/nle.lef and pins/release_1_1_pins.csv

All 903 signal pins, the outline and VDD's pins equal release 1.1's, and the placed layout's
abstract passed the same check in CI. Two things differ:

- VSS: every M9 strap of b8067a4 runs from 1.071 to 107.469 um. In 1.1 the generated V8 vias at the
  outermost rails carried M9 pads 31 nm past the strap's end, so the abstract's VSS rectangles began
  at 1.04 um and, on the ten straps over the macro channels, ended at 107.5 um. The drawn rail
  stacks of 2.0 keep their V8 cuts inside the straps. Mended in 9db7abd (next section).
- The keep-out: the table holds the corner that 1.1's abstract left clear, from (148.446, 83.291) um.
  Routed wires of 2.0 on M2 to M5 come up to 83.399 um beside that corner's south-west edge, so the
  abstract's obstructions reach into it by up to 0.108 um. Both abstracts keep the specified
  keep-out, from (148.5, 83.43) um, free below M8 (the hand-off check: "keep-out: nothing below M8
  in (148.5, 83.43) to (173.502, 108.54)").

A module floorplan that routes nothing between 83.291 and 83.43 um in that corner takes 2.0
unchanged; one that does must be checked against the 2.0 abstract. The item stands in
signoff/pending (``dropin``); mending it needs a routing blockage below the keep-out, and so a new
route and sign-off.

After the release run
---------------------

CI on the record commit failed at ``make dropin`` on the placed abstract, on the VSS pin shapes: CI
had last passed on a commit before the rail stacks were drawn, and the release run showed the same
difference only in its last step. Commit 9db7abd makes the grid script end each M9 strap that has a
stack on the outermost rail 40 nm past that rail, as 1.1's generated grid did, and draws the strap
and its pin shape again (21 VSS straps; VDD has no stack on the outermost rails). The flow of
9db7abd gives a final DEF that differs from b8067a4's in 88 lines, all of them VSS M9 strap and pin
shapes, the VSS pin's place and the order of two grid wires; no cell, signal wire or other grid shape
moved, and the repair loop read the same slack. On that layout the placed abstract passes the
drop-in check and the hand-off abstract fails it only on the keep-out (5 items)::

    FAIL dropin: 5 differences between build/handoff/nle.lef and pins/release_1_1_pins.csv

The whole sign-off of 9db7abd's layout, run in a checkout of that commit on the flow's build folder
(the lock check N/A there, as in the clone), gave the same figures as the release run::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  grid         7 of 7 items passed, 73 s
    PASS  slack        36 of 36 items passed, 483 s
    PASS  ir           2 of 2 items passed, 1884 s
    PASS  drc          3 of 3 items passed, 1886 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 320 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nle: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Setup +52.9 ps, hold +12.3 ps, IR drop 1.19% on the worst rail,
53057 placed cells, as in the release run. The hand-off views of this layout were written for the
drop-in check only; ``make release`` was not run again from a clean clone.

What stays open
---------------

- The drop-in check fails on the hand-off abstract (section above), listed in signoff/pending.
- The grid script's own stacks still give 3,861 markers in two rules that the sign-off does not judge,
  over 23 draws of the deck: V7.M8.AUX.2 (2,252) and V5.M6.AUX.2 (1,609). A cut passes these only
  with an edge on an end of the bar above it; the macro stacks put four cuts under one M6 bar and
  one M8 bar, and the rails of a strap's own net land their V7 inside the M8 strap. Release 1.1 had
  37,796 grid markers in nine rules over eleven draws, and the width rules M5.W.2, M7.W.2, M8.W.2
  and M8.W.3 are now clear. Not fixed in this release (run record "Release 2.0", section DRC).
- Spacing rules that the technology LEF does not give the router (M1 to M3 line-end spacings, M4.S.5
  and M5.S.5, V6.S.1-2-3 among them) leave markers beside router wiring and, 163 of them, beside grid
  pads; they are listed, not fixed by hand.
- The deck's draws checked 172 of the 198 windows in 23 draws, with no marker in a judged
  rule; the 26 never checked, most over the macro row and the keep-out, are listed in the run record.
- The clock tree gained a level for the 74 spare flops, so the mean insertion delay at SS is 11.1 ps
  (``clk``) and 13.1 ps (``cfg_clk``) above release 1.1's, beyond the 10 ps that the specification
  aims at. The integration notes give the 2.0 figures at each corner.
- One mutant survives the sign-off's mutants check: macro 5's write clock gate held on. It changes
  nothing at the ports, and the sign-off's bench may look only at the ports. ``make macro-clocks``
  holds every macro clock pulse to its edge, and ``make macro-clocks-fault`` shows the runs failing on
  that case.
- The macros have typical timing and power views only, so their paths carry a 10% derate and the
  macro power and IR figures are estimates.
- The sign-off's RTL comparison rests 549 of 26,239 compare points (the bank's product registers) on
  random cycles.
- In the timing models single AXI input ports read up to 18.1 ps from the flat figure, because the
  tool that writes them gives some cells longer delays (integration notes, Port timing); each port
  group's worst slack is within 0.69 ps.
- The placement departs from the floorplan plan: the symbol paths fill the eastern third, with the
  bank and the engine west of them (run record "Placement by unit against the floorplan").
- Synthesis warns (SV-276) about reads past small register arrays in unused branches of nle_regs; the
  RTL is left as release 1.1 had it.
- The flow's own final report still reads in the router's timer (+45.5 ps setup where the sign-off
  reads +52.9); repair decisions after routing are taken on the sign-off's extraction and timing.
- The spare check's count of covered spare pins reads only M2 wires over each pin's M1 shape with
  default widths; 796 of 2,035 spare pins are covered and none has every M2 track over it taken.

