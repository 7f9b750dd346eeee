Release 3.0
===========

Release 3.0 is commit 4a03716, which a clean clone took through ``make release``. It is the block's
third base layout, of release 2.1's function with REVISION reading ``0x0000_0300`` from a tie cell
pair a bit, laid out anew with 64 clock gates in the RTL for less power (specification, section
Release 3.0): 55 on the coefficient bank's operand, product and copy registers (design review R33)
and 9 on the snapshot's row write register. Targets, margins, pins, outline and keep-out are 2.1's.

The run
-------

A clean clone of the commit, with an empty build folder, ran ``make release``:

==========================================  ==========  =========================================
step                                        minutes     result
==========================================  ==========  =========================================
synthesis and placement                     1           44,526 cells; floorplan and spare checks
clock tree, routing, repair, fill, GDS      6           one repair round; 0 router markers
whole sign-off, ``--record``                29          SIGNOFF PASS, 29 checks, figures recorded
own checks of the final layout              5           pass
release bars, ``--release``                 25          SIGNOFF PASS, 30 checks, record compared
hand-off views and their checks             13          views, their checks pass
drop-in on both abstracts                   1           pass against 1.1's and 2.1's pin tables
all                                         79          make release ended without error
==========================================  ==========  =========================================

The trial runs of T1 and T3, power measurements and DRC draws in the working tree ran beside it, so
the minutes, read from the build folder's file times, are longer than on a quiet machine. The clone
sat beside the locked limits, so the lock check compared them (3 of 3) and the bench against its
locked copy. The final DEF had the same
SHA-256 (``2a44a580...``) in the clone and in the working tree, whose build gave the power
measurement, the hand-off figures in the integration notes, the picture and the DRC draws below.

Lines from the whole sign-off's report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  routing      6 of 6 items passed, 997 s
    PASS  bench        14 of 14 items passed, 1026 s
    PASS  power        3 of 3 items passed, 1047 s
    PASS  drc          3 of 3 items passed, 1067 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 11502 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  gatesim      22 of 22 items passed, 1069 s
    PASS  ir           2 of 2 items passed, 1166 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  rtl          7 of 7 items passed, 1341 s
            note: not a full proof: 547 of 26295 compare points rest on 20000 random cycles (u_coef_bank.product_registers[0], ...
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       17 of 17 items passed, 418 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and from the release bars, which also compared the figures with the runs/signoff.csv just written::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 335 s
    PASS  drc          3 of 3 items passed, 1096 s
    PASS  power        3 of 3 items passed, 1194 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       17 of 17 items passed, 392 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nle: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals judged power 43.275 mW (at most 44.5), setup +45.2 ps (at least +20), hold +11.8 ps (at
least +8), the bench's throughput, latency and update latency, and the locked die area. The
recorded figures against 2.1's: power 46.853 to 43.275 mW, setup +52.9 to +45.2 ps, hold +12.3 to
+11.8 ps, cell area 7,986 to 8,033 um2, wire length 426,392 to 433,183 um, synthesized cells 53,057
(2.1's ECO netlist with its spares) to 44,526.

Timing
------

The worst setup path at SS runs from a table entry in use (``u_coef_bank.entries_in_use[11]``) to a
product register, as in 2.1. The worst hold at FF, +11.8 ps, is an FFE input into the slicer's input
register; at SS it is a scan link into the bank's south copy, +24.9 ps. The scan links into the
bank's four gated copies, 2.1's worst hold (+12.3 ps), were read at FF on the hand-off netlist with
the hand-off constraints: their worst is +12.2 ps, from ``g_path[12].u_symbol_path.partials[39]`` to
``u_coef_bank.products_middle[206]``, with the middle copy's clock 19.7 ps after the launching
register's. In shift mode the worst hold is +12.2 ps at FF, from the row write register into a
macro's write data.

The enables of all 81 clock gates (the 64 of the RTL, the ``cfg_clk`` gate and the 16 macro gates)
are timed at the gates' ``ENA`` pins as clock gating checks, with the constraints' uncertainty and
derates: on the hand-off netlist with the hand-off constraints, the worst setup is +143.3 ps at SS
(row write slice 3's gate) and the worst hold +64.2 ps at FF (tap 3's product gate), in functional
mode and in shift mode alike, where the hand-off files keep the gates' test enables live. These were
read with a plain timer, outside the sign-off.

The flow's repair met the release's goals after one round on the sign-off's extraction (func SS
setup +45.2 ps, FF hold +11.8 ps, shift FF hold +12.3 ps in its own reading, which does not clock the
gated registers in shift mode; section Open below).

Clock tree
----------

The tree is built anew around the 64 gates. The leaf buffers below each gate stop with it, and the
free-running registers stand at levels 6 and 7 (run record "Power of release 3.0", section Clock tree
by level). The mean insertion delays from the sign-off's clock check:

=========  ===========  ===========  ===========  ===========  ===========  ===========
corner     ``clk``      ``clk``      ``clk``      ``cfg_clk``  ``cfg_clk``  ``cfg_clk``
           1.1          2.0, 2.1     3.0          1.1          2.0, 2.1     3.0
=========  ===========  ===========  ===========  ===========  ===========  ===========
SS         201.6 ps     212.7 ps     201.1 ps     200.2 ps     213.3 ps     202.8 ps
TT         147.8 ps     155.4 ps     148.7 ps     144.8 ps     155.6 ps     148.4 ps
FF         117.6 ps     123.3 ps     119.3 ps     113.9 ps     123.3 ps     117.9 ps
=========  ===========  ===========  ===========  ===========  ===========  ===========

At SS the delays lie 11.6 ps (``clk``) and 10.5 ps (``cfg_clk``) below 2.1's, beyond the
specification's 10 ps, and within 4 ps of 1.1's at every corner. The integration notes give the
change (section Releases). The sign-off's port skew is 12.9 ps at SS (at most 47.1), the worst clock
slew 25.3 ps at TT (at most 60), and the project's clock report finds the port registers within
10.8 ps of their clock's mean.

Base items
----------

- Clear corner (design review R34): the floorplan blocks M1 to M7 one spacing inside the corner that
  the abstracts of 1.1 and 2.1 leave clear, from (148.446, 83.255) um; the floorplan check passes its
  clear-corner item, and the abstracts are written without the blockages. ``make dropin
  dropin-final`` passed on the placed and the hand-off abstracts against the pin tables of 1.1 and
  2.1 (903 pins, outline and keep-out each).
- Grid: the grid script draws the macro and rail stacks without the V5.M6.AUX.2 and V7.M8.AUX.2
  markers (run record "Release 3.0 grid"); the sign-off's grid and ir checks pass, with 1.07% drop on
  VDD and 0.87% on VSS. The ``grid_markers`` row left signoff/pending; DRC below counts the markers
  on the release layout.
- Spares: 37 islands of 18, 666 cells, each with 14 gates, a TIEHIx1, a TIELOx1 and scan flops (74
  in all, on the core clock or behind the configuration clock gate), all fixed, every data input on
  its island's tie cell, every spare flop on the tree and on a chain (``make spares-final``). The
  worst cell lies 17.5 um from its island (reach 20 um).
- REVISION: the 16 pairs stand where the placement put them, fixed. The revision tie check passed in
  CI on the placed DEF and, by ``make revision-ties-final`` (added after the release commit), on the
  routed final DEF: every pair abutted, each bit net from the cell of ``0x0300`` to its read data
  register's D alone with the other output open, the worst pair 0.59 um from its register (reach
  3 um). The sign-off's bench reads ``0x0000_0300`` (``test=revision``), and its faults catch a bit
  on the wrong cell of its pair.
- Scan: 16 chains of 519 or 520 flops, 8,307 in all, stitched with the gated tree in place; all 16
  shift in the routed netlist (``make scan-shift``, 16,640 bits back, 0 wrong).

Own checks
----------

After the whole sign-off, ``make own-checks`` passed on the same layout: the cell list on the
synthesis, placed and routed netlists and the routed DEF (no instance off the list; SLVT 8.2%, none
sequential), the floorplan check (0 failures), the spare check, the four-state check of the RTL
(33,087 checks) and of the routed netlist, the clock report, the scan shift of the routed netlist,
and the proof of the routed netlist against rtl/ (EQUIVALENT). ``make gate-clocks gate-clocks-fault``
passed on the release RTL (run record "Gated clocks of the release 3.0 coefficient bank").

Hand-off
--------

``make handoff`` wrote the views of the integration notes from the final database and ``make
check-handoff`` read them back: the pins against the RTL, their edges and the FFE pin order, the
keep-out in the abstract, the SDC against the sign-off's slack (0.000 ps in both modes at SS, TT and
FF) and the models against flat timing (each port group within 0.65 ps, single AXI input ports up to
21.1 ps at SS hold). ``make handoff-fault`` passed. A first hand-off of this layout, with the shift
files holding ``scan_en`` at its port as 2.1's did, read shift hold 29.5 ps at SS against the
sign-off's 24.9: the plain timer passes no clock through a gate whose test enable is held at 1, so
the 64 gates' registers went untimed. The shift files now hold the scan flops' ``SE`` pins (commit
4a03716), and the check meets the sign-off exactly.

ECO start
---------

``make eco-reference ECO_START_COMMIT=4a03716`` rebuilt the layout in a clean clone of the release
commit and wrote eco/start.sha256: ``2a44a5804f4fec85...``, the SHA-256 of the release run's final
DEF. ``make eco-start`` passes on the working tree's layout, and ``make eco-start-fault`` refuses a
start DEF with one M2 wire moved. A later metal-only fix starts from that layout with its own patch
files in eco/; the ECO rules that made release 2.1 are kept for it.

DRC
---

The sign-off's deck checks 40 of the die's 198 windows a draw, by seed. As for release 2.0, the deck
alone ran with seeds 1 to 22 beside the whole sign-off's draw (seed 0, the working tree's whole
sign-off of the same final DEF), three to five side by side at four cores each (``make drc-draws``),
23 draws in all; nine more (seeds 23 to 31) followed for the windows still unchecked. Every draw
passed, with no marker in a judged rule. ``make drc-windows`` places each draw's cuts on the die's
18 x 11 windows (the draws depend on the layout, so the windows differ from 2.0's):

==========  ======  ===========  ==============
seed        result  new windows  windows so far
==========  ======  ===========  ==============
0           pass    40           40
1           pass    35           75
2           pass    16           91
3           pass    16           107
4           pass    14           121
5           pass    9            130
6           pass    5            135
7           pass    6            141
8           pass    5            146
9           pass    3            149
10 to 13    pass    1 each       153
14          pass    2            155
15          pass    3            158
16          pass    0            158
17          pass    1            159
18          pass    3            162
19          pass    1            163
20          pass    2            165
21          pass    1            166
22          pass    3            169
23          pass    2            171
24          pass    0            171
25          pass    1            172
26, 27      pass    0            172
28          pass    1            173
29          pass    0            173
30          pass    1            174
31          pass    0            174
==========  ======  ===========  ==============

2.0's 23 draws (seeds 0 to 22) checked 169 windows on this layout (2.0: 172), and all 32 draws 174
of the 198. The 24 never checked are x0y0 x16y0 x9y7 x2y8 x13y8 x16y8 x17y8 x0y9 x2y9 x13y9 x15y9
x16y9 x17y9 x0y10 x3y10 x4y10 x5y10 x6y10 x8y10 x9y10 x12y10 x13y10 x16y10 x17y10 (x counts from the
west, y from the south). No seed drew them. Twenty-one lie in rows y8 to y10, over the macro row
(whose macros are empty boxes in the GDS), in the keep-out (which holds nothing below M8) or beside
them at the west edge; three, x0y0 and x16y0 at the south edge and x9y7, are logic windows that the
draw missed. Twenty-one of the 24 were also never checked in 2.0's draws.

Markers in rules that the sign-off does not judge, merged over the 32 draws by rule and box and
attributed by ``make drc-markers`` (373,540 marker lines, 45,448 after merging; none in a judged
rule; the deck ran 258 rules):

=============  ========  ======  ======  ====  ========================
rule           markers   cell    router  grid  release 2.0, 23 draws
=============  ========  ======  ======  ====  ========================
V5.M6.AUX.2    22541     0       22541   0     23001 (grid 1609)
M1.S.2         8651      8651    0       0     8642
LIG.S.4-5      8154      8154    0       0     8088
M4.S.5         4154      0       4127    27    3949 (grid 25)
M5.S.5         1238      0       1139    99    1112 (grid 97)
LIG.LISD.S.7   414       414     0       0     144
V0.S.1         177       177     0       0     45
GATE.S.1       55        55      0       0     22
M4.S.3         33        0       10      23    34 (grid 23)
M4.S.4         27        0       7       20    24 (grid 18)
V1.S.4         4         4       0       0     4
V7.M8.AUX.2    0         0       0       0     2252 (grid 2252)
all            45448     17455   27824   169   47317 (grid 4024)
=============  ========  ======  ======  ====  ========================

- The grid script's own stacks give no V5.M6.AUX.2 and no V7.M8.AUX.2 marker (2.0: 3,861 over its 23
  draws); every V5.M6.AUX.2 marker left is on the router's own V5 vias, 308 of them also touching
  another shape. The ``grid_markers`` item of 2.0 is closed on this layout.
- Stock cell layout: M1.S.2, LIG.S.4-5, LIG.LISD.S.7, V0.S.1, GATE.S.1 and V1.S.4 lie inside the
  kit's cells. LIG.LISD.S.7 (414, 2.0: 144) and V0.S.1 (177, 2.0: 45) rose with the new tie cells:
  every LIG.LISD.S.7 marker lies in a tie cell (140 in the spare islands' TIEHIx1, 138 in their
  TIELOx1, 128 in the REVISION pairs, 8 in other tie cells), and so do 104 of the V0.S.1 markers.
- Spacing beside grid pads, M4.S.3, M4.S.4, M4.S.5 and M5.S.5 (169, 2.0: 163): rules that the
  technology LEF does not give the router (``make drc-spacing``), so routed wires may come that close
  to a pad. Listed, not mended by hand, as in 2.0.

Release 2.1
-----------

Release 2.1 still rebuilds from commit ca6fb29: in a clean clone of that commit, ``make eco-start``
rebuilt the 2.0 layout to its recorded hash (8 minutes) and ``make eco-final`` made the 2.1 fix on
it, with the route holding 58,176 nets and routing the 62 of the bound on M2 and M3 with 0 markers;
its final DEF has 2.1's SHA-256, ``79ed2f6e...``. The 2.1 sign-off, hand-off and release bars were
not run again.

Power
-----

The run record "Power of release 3.0" gives the power by group, unit and tree level, the gated
groups' savings against their bounds and the trials. In short: 43.275 mW at TT on the workload,
3.578 mW below 2.1; the 64 gates' groups save 3.53 mW of their 3.78 mW bound, enable logic included.

Open
----

- The flow's shift-mode timing holds ``scan_en`` at its port, so its own reading does not clock the
  gated registers in shift; the sign-off's does, and the same scan links are timed and repaired in
  functional mode.
- The insertion delay change beyond 10 ps at SS, given in the integration notes.
- The macros' typical-only views, the RTL comparison's random cycles on the product registers, and
  the other items that the README lists.
