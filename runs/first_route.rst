First route at NUM_TAPS = 9
===========================

We took the placed design through the clock tree, routing, fill and the GDS merge for the first time
(``make final gds clock-report ir``). Three faults of the layout showed on the way, and one of the
constraints on the ports. This record gives each with its cause and fix, then the figures of the run
that followed. Timing is the flow's own, with both corners loaded in one session and the wires
extracted after detailed routing.

Faults and fixes
----------------

**Macro pins.** The first detailed route ended with 1,224 markers that no further iteration removed,
all on M4 and V4 along the pin edges of macros 4 to 7::

    Violations left: 438 Metal Spacing on M4, 211 Rect Only on M5, 148 Lef58SpacingEndOfLine on M4,
    133 Rect Only on M6, 120 Lef58EolKeepOut on M4, 107 Short on M4, 54 Corner Spacing on M4
      25 at ( 101.30 86.45 ) - ( 101.36 87.77 ): pins or wires hemmed in by obstructions or supply wires

The macro pins are 24 nm squares on M4 at the macro edge, and the macro's own M4 supply stripes start
24 nm further in. Where an M5 track crosses the pin, the router drops a via into it, and the M4 end of
that via reaches the supply stripe. On macros 0 to 3 the router happened to reach every pin on M4
from outside. The route stage now closes M5 over the pin column inside each macro, so every pin is
reached on M4 from the channel. The markers went to zero.

**Supply stacks.** The remaining 344 markers (Rect Only on M5 and M6) were on VSS and VDD. They came
from the grid alone, before any signal was routed: with the M4, M6 or M7 pieces of the rail-to-M9
stacks on their own tracks as well, M5 and M6 join cuts on different tracks in shapes that are not
rectangles. Only the M3 and M5 pieces now sit on tracks (``-ongrid {M3 M5}`` in
flow/grid.tcl), which removed all 344.

**Keep-out edge.** The router's checker also found 46 markers between the M2 rails and the keep-out's
M2 blockage, which the rails touched. Rows that reach the keep-out now end one site short of it
(flow/floorplan.tcl). The router does not count these markers itself, so they did not show in its
own totals.

**Port buffers.** Sign-off's ``electrical`` check failed on the first layout with 64 ports that met
logic without a buffer: 57 inputs, the two AXI ready outputs driven by AND gates and six scan outputs
driven by flops. The clock tree stage now puts a BUFx2 on every port but the clock before the tree
is built (536 inputs, 356 outputs). The check passed on the next layout.

**Trunk rule.** The trunks first had a rule of double width and spacing. The kit's width tables allow
only 24, 120, 216 nm and so on on M4 and M5, so the router drew every such wire at the least width and
without the rule's spacing (DRT-9973). The 49 trunk nets now keep the least width with twice the
spacing, which the router honours on all but 15 um of wire near pins.

Figures by stage
----------------

Slack in ps, worst over both corners for setup (the slow one) and hold (the fast one). Cells and area
count neither fill, taps nor decap.

=========================  ======  ========  =====  ========  ===  ======  ========
stage                      WNS     TNS       hold   overflow  DRC  cells   area um2
=========================  ======  ========  =====  ========  ===  ======  ========
placement, ideal clocks    -92.2   -4,384.7  --     0         --   48,019  7,414.5
clock tree, before repair  -108.4  -8,985.6  -31.2  --        --   49,303  7,548.2
clock tree, repaired       26.6    0         10.0   --        --   51,502  7,790.2
global route               7.3     0         2.0    0         --   51,502  7,790.2
detailed route, extracted  28.9    0         1.4    --        0    51,502  7,790.2
hold repaired, rerouted    28.9    0         9.1    --        0    51,649  7,801.8
final, with fill           28.3    0         9.1    --        0    51,649  7,801.8
=========================  ======  ========  =====  ========  ===  ======  ========

The worst setup paths after the tree are the ones of the placement trial: the refresh multipliers of
the coefficient bank and the sums of the symbol paths. Repair after the tree closed them with 5 ps in
hand, and they stayed closed. The hold misses before repair are the input registers of the FFE and
AXI ports: their input delay of 0 counts from the register at the mean arrival, and the 5% derates
on about 190 ps of tree take 19 ps of it. Hold repair put 2,069 buffers there and on the macro inputs;
the repair on extracted wires added 147 more where hold had fallen to 1.4 ps.

The cell count is 51,649 against the plan's 50,000, of which 4,944 are buffers (tree, port, hold and
repair). The SLVT share is 6.3%, with no SLVT sequential cell, and no cell is off the approved list
(scripts/check_cells.py on the final DEF and netlist).

Clock tree
----------

The tree has one root at ``clk``, with the configuration clock gate and its enable register held
beside it. ``make clock-report`` gives the arrival at the registers on the extracted final layout:

================  =======  =====  =========  ===========  ===========
group             clock    count  mean (SS)  off mean SS  off mean TT
================  =======  =====  =========  ===========  ===========
all registers     clk      7,899  189.6      7.5          6.3
all registers     cfg_clk  249    191.5      5.5          4.9
macro clock pins  clk      16     191.8      6.1          4.9
FFE inputs        clk      451    189.2      7.5          6.3
FEC outputs       clk      301    187.7      6.2          4.8
AXI inputs        cfg_clk  67     192.4      5.5          4.9
AXI outputs       cfg_clk  41     190.3      2.5          2.5
cfg_clk_en        clk      1      190.3      0.8          0.2
================  =======  =====  =========  ===========  ===========

Every port register lies within 7.5 ps of its clock's mean, against 47 ps allowed. The largest clock
slew at a register pin is 27.5 ps at the typical corner (38.5 ps at the slow one), against 60 ps.

Static drop
-----------

``make ir`` feeds each net over the M9 straps, its block pins, as sign-off does, with M8 and M9 at
sign-off's resistance and each macro at its own power plus 1.5 mW:

=======================================  ======  ========  ========
activity                                 power   VDD drop  VSS drop
=======================================  ======  ========  ========
0.5 edges a cycle on every data net      116 mW  1.54%     1.86%
the timer's propagation from the inputs  241 mW  7.72%     9.50%
=======================================  ======  ========  ========

The propagated activity is not physical here: from 0.1 edges a cycle at the inputs it reaches a
median of 1.2 and a tenth of the nets above 9.7 edges a cycle, because it adds up the edges through
the adder trees as if every glitch were counted. Sign-off takes the activity of the workload on the
final netlist without glitches, where no data net passes 0.5 edges a cycle for random symbols. The
first row is therefore the upper bound for the workload, and it leaves 40% of the 3% limit unused,
with the macro clocks counted as if they ran free. No intermediate strap layer was added.

We tried what would be needed at the propagated power, on the same placement: three cuts in every
stack gave 4.7% and 5.5%, and twice the M9 straps (and stacks) 4.7% and 4.1%. Neither reaches 3%
at that power, so a strap layer would only be worth its tracks if the workload's power came out near
the propagated figure.

Sign-off
--------

We ran ``signoff run signoff/nle.toml --only placement,macros,grid,routing,slack,clocks,electrical,
parasitics,corners`` and then ``--only drc,lvs`` on the final layout. Its figures agree with the
flow's own:

===========================  ===========  ==========
figure                       sign-off     flow
===========================  ===========  ==========
setup slack, SS              35.4 ps      28.3 ps
hold slack, FF               9.8 ps       9.1 ps
mean arrival of clk, SS      191.4 ps     189.6 ps
port skew                    7.6 ps       7.5 ps
clock slew at registers, TT  26.3 ps      27.5 ps
router violations            0            0
cells (no fill, tap, decap)  51,650       51,649
===========================  ===========  ==========

All nine checks of the first run passed, and so did drc and lvs on the GDS. The deck ran on 40 of the
die's 198 windows, and its 20,553 markers lie in the 14 rules that stock blocks break too. Not run:
power and ir, which need the workload on the final netlist, gatesim, and the checks of function and
logic. The equivalence checker proved the final netlist equal to the RTL
(``make equiv-placed PLACED_NETLIST=build/pnr/nle.final.v``).

The routed count of 51,650 cells is 1,650 over 50,000. With about 2,500 cells a tap, eight taps would
come to about 49,150, which is nearer. The count moves by up to 900 cells from one run to the next,
mostly in hold buffers at the FFE inputs, so the choice is close.

Tap count
---------

The routed count of 51,649 standard cells at nine taps is 1,649 over the target of about 50,000. We
first estimated one tap at about 2,500 cells and ran the whole flow again at eight taps (commit
efd4042). That route closed as well (21.6 ps of setup and 4.8 ps of hold slack in the flow's report)
but counted 47,008 cells, 2,992 under the target: one tap is about 4,600 cells, because it also
deepens each path's carry-save tree and adds a gradient multiplier and an accumulator to the engine.
Nine taps come nearest, so ``NUM_TAPS`` went back to 9.

=========  ==============  ================  ==============
taps       synthesis       routed            from 50,000
=========  ==============  ================  ==============
9          43,855          51,649            +1,649
8          39,406          47,008            -2,992
=========  ==============  ================  ==============
