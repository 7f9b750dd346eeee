Release 3.1
===========

Release 3.1 is commit cf15105, which a clean clone took through ``make release``. It is release 3.0's
function with the configuration reset mended at the AXI port (design review R36), laid out anew as
the block's fourth base layout on 3.0's floorplan, outline, pins, spare islands and flow, with the
same targets and release goals. REVISION reads ``0x0000_0301``.

The fault
---------

In release 3.0 the AXI slave was cleared only by the synchronized configuration reset, which acts at
cfg_clk edge ``G+3`` when ``cfg_rst_n`` falls just after edge ``G``. Until then the slave ran on: a
write whose handshakes completed at ``G`` was decided at ``G+1``, where ``bvalid`` rose with OKAY, and
a read response that was waiting kept ``rvalid`` high to ``G+2``. Both were high while ``cfg_rst_n``
was low, where the AXI protocol asks a slave in reset to drive them low, and a response taken in those
edges freed the readies for new handshakes. The documents said that every access in flight was
dropped, but the write decided at ``G+1`` took effect.

The bench's new run, ``test=cfg_reset_response``, has eight rounds in both ``cfg_clk_en`` phases:
writes to LEVEL1, TABLEn and WEIGHTk taken at ``G``, STEP reads whose responses wait, and writes with
one half taken. The master drops its valids as the pin falls and holds ``bready`` high. Every core
cycle with ``cfg_rst_n`` low is checked for the five readies and valids, and the registers, the
coefficients and the first accesses after the port opens are checked after each round. On release
3.0's RTL (commit 96b797f) the run failed 23 checks::

    cfg_rst_n low in 62 core cycles, not low in them: awready 3, wready 4, arready 14, bvalid 12, rvalid 15
    22957 passed, 23 failed

One of the 23 is the REVISION read, which 3.0 answers with ``0x0000_0300``.

The mend
--------

A first change gated the port-open term and both response valids with the pin itself (commit
332b5f7). The bench passed, but the pin then had combinational paths to five AXI outputs. A maximum
delay from the pin counts the 1,030 ps output delay against one core cycle (-112 ps on a single gate
in a plain timer), and with the paths timed against the clock instead, the early sign-off on the
synthesized netlist failed::

    FAIL  constrained  18 of 19 items passed, 44 s
            fail port_hold: 1 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay): cfg_rst_n
    FAIL  sdc          20 of 22 items passed, 44 s
            fail input_delay/func: cfg_rst_n: [0, 0] ns as written at SS (min at most 0, max at least 0.47)

The port enable now comes from a synchronizer of its own, ``u_cfg_port_reset_sync`` (commit 078a049):
two DFFASRHQNx1 stages that the pin clears at once, the first taking a constant one. The readies and
response valids stay cfg_clk register outputs through gates, the pin's only new paths are recovery
checks at the two stages under the 941 ps bound that it already had, and the SDC is unchanged. The
early sign-off then passed lock, sdc, constrained and exceptions, and the crossings check takes the
new stages as a reset scheme (4 of 4). The stages join no scan chain. The sign-off counts 16 excepted
endpoints where 3.0 had 8, from the bound's reach to the new stages' clear pins.

The first layout of the mend failed the sign-off's electrical check at ``cfg_rst_n``, which met its
loads with no buffer: placement's repair had put a buffer behind the port, so the port buffers were
not added there, and the repair after the tree removed that buffer. The clock tree stage now removes
such a buffer before it buffers the ports (commit 1417543), and all 536 inputs get their own.

The run
-------

A clean clone of cf15105, with an empty build folder, ran ``make release``:

==========================================  ==========  =========================================
step                                        minutes     result
==========================================  ==========  =========================================
synthesis and placement                     1           45,082 cells; floorplan and spare checks
clock tree, routing, repair, fill, GDS      4           one repair round; 0 router markers
whole sign-off, ``--record``                19          SIGNOFF PASS, 29 checks, figures recorded
own checks of the final layout              3           pass
release bars, ``--release``                 20          SIGNOFF PASS, 30 checks, record compared
hand-off views and their checks             9           views written; views and SDC checks pass;
                                                        the model check fails (below), and make stops
all                                         55          ``make release`` ended with the model check's
                                                        failure
drop-in on both abstracts, by hand          1           pass against 1.1's and 2.1's pin tables
==========================================  ==========  =========================================

The minutes are read from the build folder's file times, with DRC draws and a hand-off run of the
working tree beside it. Since ``make release`` stopped at the hand-off model check, ``make dropin
dropin-final`` was run by hand in the clone afterwards. The final DEF had the same SHA-256
(``85353e26c9197517...``) in the clone and in the working tree, whose build gave the picture and the
DRC draws below.

Lines from the whole sign-off's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 159 s
    PASS  slack        42 of 42 items passed, 160 s
    PASS  crossings    4 of 4 items passed, 248 s
    PASS  bench        15 of 15 items passed, 565 s
    PASS  routing      6 of 6 items passed, 574 s
    PASS  equiv        6 of 6 items passed, 624 s
    PASS  gatesim      24 of 24 items passed, 742 s
    PASS  drc          3 of 3 items passed, 756 s
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 12632 markers lie in 9 rules that stock blocks break too, and are not judged
    PASS  power        3 of 3 items passed, 788 s
    PASS  rtl          7 of 7 items passed, 849 s
            note: not a full proof: 547 of 26303 compare points rest on 20000 random cycles (u_coef_bank.product_registers[0], ...
    PASS  mutants      2 of 2 items passed, 850 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       18 of 18 items passed, 255 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nle: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and from the release bars, which also compared the figures with the runs/signoff.csv just written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 277 s
    PASS  drc          3 of 3 items passed, 836 s
    PASS  power        3 of 3 items passed, 934 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       18 of 18 items passed, 289 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nle: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The antenna check reads N/A in both, because the kit's technology LEF states no antenna rules. The
fault ``cfg_port_enable_high`` (the port enable held high, as in 3.0) was caught by
``test=cfg_reset_response``, its first failure ``arready 1 at edge 227, expected 0``.

Release 3.0 against 3.1, from the whole sign-off of each:

=============================  ==============  ==============
figure                         3.0             3.1
=============================  ==============  ==============
power at TT, workload          43.275 mW       43.676 mW
worst setup, SS                +45.2 ps        +45.3 ps
worst hold, FF                 +11.8 ps        +12.0 ps
worst hold, SS                 +24.9 ps        +25.5 ps
IR drop, VDD and VSS           1.07%, 0.87%    1.03%, 0.94%
synthesized cells              44,526          45,082
routed standard cells          53,807          54,262
cell area                      8,033 um2       8,087 um2
wire length                    433,183 um      443,676 um
bench runs                     11              12
coverage, lines and branches   526, 234        533, 236
sign-off faults                17              18
=============================  ==============  ==============

The power goal (at most 44.5 mW) holds with 0.82 mW to spare, 0.40 mW above 3.0 on the same
workload. Synthesis gave 556 more cells than for 3.0, two of them the new flops. The other cells carry
no unit's name in the netlist, so the growth was not traced further, and the routed layout has 2.4%
more wire. The power was not broken down by group for 3.1, so the rise is not attributed.

Timing
------

The worst setup path at SS runs from a table entry in use (``u_coef_bank.entries_in_use[12]``) to a
product register, as in 3.0. The worst hold at FF, +12.0 ps, is a scan link into the bank's middle
copy (``products_middle[287]`` to ``products_middle[347]``), timed in both modes; at SS it is a scan
link into a configuration register, +25.5 ps. The new recovery checks at the port synchronizer read
+925 ps at SS.

Clock tree
----------

The mean insertion delays from the sign-off's clock check:

=========  ===========  ===========  ===========  ===========  ===========  ===========
corner     ``clk``      ``clk``      ``clk``      ``cfg_clk``  ``cfg_clk``  ``cfg_clk``
           2.0, 2.1     3.0          3.1          2.0, 2.1     3.0          3.1
=========  ===========  ===========  ===========  ===========  ===========  ===========
SS         212.7 ps     201.1 ps     208.4 ps     213.3 ps     202.8 ps     210.8 ps
TT         155.4 ps     148.7 ps     152.8 ps     155.6 ps     148.4 ps     152.6 ps
FF         123.3 ps     119.3 ps     121.4 ps     123.3 ps     117.9 ps     120.1 ps
=========  ===========  ===========  ===========  ===========  ===========  ===========

At SS the delays lie 7.3 ps (``clk``) and 8.0 ps (``cfg_clk``) above 3.0's and 4.3 and 2.5 ps below
2.1's, within the specification's 10 ps of both. The sign-off's port skew is 9.2 ps (at most 47.1)
and the worst clock slew 26.2 ps at TT (at most 60).

ECO start
---------

``make eco-reference ECO_START_COMMIT=cf15105`` rebuilt the layout in a clean clone of the release
commit and wrote eco/start.sha256: ``85353e26c9197517...``, the SHA-256 of the release run's final DEF,
and ``make eco-start`` passes on the working tree's layout. A later metal-only fix of 3.1 starts there.

Own checks
----------

``make own-checks`` and ``make revision-ties-final`` passed on the same layout in the working tree:
the cell list on every netlist (no instance off the list, SLVT 7.0%, none sequential), the floorplan
check, the spare check (37 islands, 666 cells, worst cell 17.5 um from its island), the four-state
check of the RTL and of the routed netlist (33,087 checks each), the clock report, the scan shift of
the routed netlist (16 chains of 519 or 520 flops, 8,307 in all, 16,640 bits back, 0 wrong), the
proof of the routed netlist against rtl/ (EQUIVALENT), and the revision tie check (every bit on the
cell of ``0x0301``, the worst pair 0.44 um from its register).

Hand-off
--------

``make handoff`` wrote the views of the integration notes from the final database, and its checks
read them back. The views check passed (pins against the RTL, their edges, the FFE pin order, the
keep-out in the abstract), and so did the SDC check, which gave the sign-off's worst setup and hold
exactly (0.000 ps) in both modes at SS, TT and FF. The model check failed on one of its 28
comparisons::

    FAIL ss s_axi_* inputs setup: model 500.822 ps at s_axi_awvalid, flat 507.559 ps at s_axi_awvalid,
         difference -6.737 ps (from -3.0 to +1.0 ps); 65 ports, largest difference of one port 8.655 ps
    model check: 1 failures

The flat path runs from ``s_axi_awvalid`` through the port buffer, the handshake gate and an
AO332x1 to ``u_axi_slave.write_issued``. Read in the model writer's own timer on the same netlist,
SPEF and constraints, the path's AO332x1 takes 76.109 ps where the sign-off's timer gives 69.077 ps,
and every other stage agrees within 0.3 ps, which accounts for the model's 6.7 ps. At FF the same
group reads 2.4 ps below flat, within the bound. Every other comparison lies within 0.52 ps. The check
keeps its bound, and the miss stands in signoff/pending and the README. ``make handoff-fault`` passed
in the clone: the checks fail on a renamed model pin and on an obstruction in the keep-out.

DRC
---

The sign-off's deck checks 40 of the die's 198 windows a draw, by seed. Beside the whole sign-off's
draw (seed 0, the working tree's run of the same final DEF), the deck alone ran with seeds 1 to 20,
two or three side by side at four cores each (``make drc-draws``). All 21 draws passed with no marker
in a judged rule, and together they checked 167 of the 198 windows (``make drc-windows``):

==========  ======  ===========  ==============
seed        result  new windows  windows so far
==========  ======  ===========  ==============
0           pass    40           40
1           pass    33           73
2           pass    18           91
3           pass    16           107
4           pass    16           123
5           pass    9            132
6           pass    5            137
7           pass    7            144
8           pass    5            149
9           pass    3            152
10          pass    2            154
11          pass    1            155
12          pass    2            157
13          pass    1            158
14          pass    2            160
15          pass    2            162
16, 17      pass    0            162
18          pass    3            165
19          pass    1            166
20          pass    1            167
==========  ======  ===========  ==============

The 31 never checked are x0y0 x8y0 x16y0 x2y3 x9y7 x2y8 x13y8 x16y8 x17y8 x0y9 x2y9 x5y9 x6y9 x12y9
x13y9 x15y9 x16y9 x17y9 x0y10 x2y10 x3y10 x4y10 x6y10 x7y10 x9y10 x11y10 x12y10 x13y10 x15y10 x16y10
x17y10 (x counts from the west, y from the south). Twenty-six lie in rows y8 to y10, over the macro
row, in the keep-out or beside them; five are logic windows that no draw took. Release 3.0's 32
draws checked 174 windows of its own layout; the draws depend on the layout, so the windows differ.

Markers in rules that the sign-off does not judge, merged over the 21 draws by rule and box and
attributed by ``make drc-markers`` (251,713 marker lines, 45,974 after merging; none in a judged rule;
the deck ran 258 rules):

=============  ========  ======  ======  ====  =======================
rule           markers   cell    router  grid  release 3.0, 32 draws
=============  ========  ======  ======  ====  =======================
V5.M6.AUX.2    22582     0       22582   0     22541
M1.S.2         9121      9121    0       0     8651
LIG.S.4-5      8002      8002    0       0     8154
M4.S.5         4250      0       4222    28    4154 (grid 27)
M5.S.5         1330      0       1246    84    1238 (grid 99)
LIG.LISD.S.7   422       422     0       0     414
V0.S.1         183       183     0       0     177
M4.S.3         45        0       15      30    33 (grid 23)
M4.S.4         29        0       7       22    27 (grid 20)
V1.S.4         8         8       0       0     4
LIG.SDT.S.8    2         2       0       0     0
GATE.S.1       0         0       0       0     55
V7.M8.AUX.2    0         0       0       0     0
all            45974     17738   28072   164   45448 (grid 169)
=============  ========  ======  ======  ====  =======================

The rules and their causes are 3.0's (run record "Release 3.0", section DRC): stock cell layout,
the router's own V5 vias, and spacing rules that the technology LEF does not give the router beside
grid pads. No marker comes from the grid's own stacks in V5.M6.AUX.2 or V7.M8.AUX.2. LIG.SDT.S.8 is
new: both of its markers lie inside the port synchronizer's two DFFASRHQNx1 cells, stock layout that
no earlier release placed.

Open
----

- The power was not broken down by group, unit or tree level for 3.1; the run record "Power of
  release 3.0" gives 3.0's.
- The timer does not propagate through a flop's clear arc, so the path from ``cfg_rst_n`` through the
  port synchronizer's cleared stage to the five outputs carries no timing check; the bench checks the
  outputs in every core cycle with the pin low, without delays.
- A reset pulse on ``cfg_rst_n`` shorter than the integration notes' three cycles is not specified:
  with the pin low for one cfg_clk edge, the new run's check of the first read after the port opens
  fails. With two edges it passes.
- The other items that the README lists.
