Spare islands in the release 2.0 layout
=======================================

We took the release 1.1 RTL from synthesis to GDS with the new spare stage (commit 2bf5794,
``make place final gds``) and, for comparison, ran the flow of commit 5aa93fa, which has no spare
stage, on the same synthesized netlist. Both runs are single draws. Their placements differ, so the
small figures move by chance.

The islands
-----------

The stage cuts each region into equal cells of about its pitch and puts an island at each cell's
centre. The pitches of the plan give more islands than its estimate of about 36:

==============================  ====================  ================  =======
region                          extent um             pitch um          islands
==============================  ====================  ================  =======
west (engine, bank, config)     1.08 to 84.68 x,      13.93 by 14.33    30
                                1.08 to 72.744 y
east (symbol paths)             84.68 to 172.422 x,   21.94 by 27.45    12
                                1.08 to 83.43 y
macro channels                  5 channels, y 90.624  one each          5
==============================  ====================  ================  =======

Each island has 18 cells (14 gates, a scan flop on ``clk``, one on ``cfg_clk`` and two tie cells), so
the block has 846 spare cells of 109.0 um2. Every row site lies within 18.5 um of an island centre
(the north-west corner of the first channel) and every standard cell within 17.5 um, both placed and
routed, against the reach of 20 um. With the first channel's island taken out, the spare check finds
194 cells beyond the reach, the farthest 30.8 um away, which is the case of design review R27.

Each tie cell drives 16 inputs: 12.0 to 15.6 fF at SS on the routed layout (worst
``spare_i37_low_0``). The kit's TIELOx1 states no capacitance limit, and the flow's electrical report
lists no violator. The spare cells stayed where the stage put them: the spare table of the placed DEF
equals that of the final DEF.

Before and after
----------------

===================================  ===============  ================
figure                               without spares   with spares
===================================  ===============  ================
starting utilization, judged         53.35%           53.35%
starting utilization with spares     n/a              53.97%
placed utilization (spares left out) 55.12%           55.66% (56.28%)
standard cells placed                48,331           48,917 (48,071)
standard cells routed                52,275           52,640 (51,794)
against the planned 50,000           +4.5%            +5.3% (+3.6%)
clock tree sinks                     8,234            8,328
clock tree buffers, levels           409, 5           459, 6
mean clk arrival at SS               178.9 ps         208.7 ps
largest port register offset         5.0 ps           4.1 ps
SS setup, routed                     +15.8 ps         +20.6 ps
SS hold, routed                      +20.8 ps         +31.7 ps
FF hold, routed                      +8.0 ps          +8.2 ps
global route overflow                20 edges         4 edges
router DRC markers                   0                0
===================================  ===============  ================

Figures in brackets leave the spare cells out. Slacks are the flow's own, from the extracted final
layout, not the sign-off's.

The spare flops add one level to the clock tree and about 30 ps of insertion delay. On the layout
with spares, three tree runs from the same placement separate the causes:

- with the 94 spare flops' clock pins left open, the tree has 8,234 sinks, 266 buffers, five levels
  and a mean arrival of 184.9 ps;
- with the 47 ``cfg_clk`` spare flops moved onto ``clk``, it keeps six levels and 207.3 ps;
- with the spare flops not fixed, it has seven levels (tree stage only).

So the extra level does not come from the ``cfg_clk`` flops spread over the die, nor from their
fixed places, but from the tree builder's clustering of the larger sink count: its leaves drive about
22 sinks each with the spares against about 38 without them. The plan holds the insertion delays
within 10 ps of release 1.1's, which this layout does not meet without work on the tree.

Routing covers 1,078 of the 2,632 signal pins of spare cells with other nets' M2 (612 of the 658
unused outputs and 390 of the 1,786 connected inputs), and none on M1 or V1. No spare pin has every
M2 track over its M1 shape taken, so each can still be reached by a via without moving a wire.

What passed and what was not run
--------------------------------

On this layout the floorplan, cell list and spare checks pass on the placed and the routed DEF, the
scan shift simulation passes on both netlists (16 chains of 519 to 520 flops), and the equivalence
check proves both netlists equal to the RTL with ``scan_en`` at 0. The sign-off's structure, equiv
and electrical checks pass on the routed layout with the spare cells, without any entry for them::

    PASS  structure    7 of 7 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  electrical   13 of 13 items passed, 548 s
            note: neither Liberty nor the SDC limits fanout

The rest of the sign-off, the DRC deck among it, was not run on this layout. The insertion delay
against release 1.1 is open.

What followed
-------------

The count of 47 islands and 846 cells lay well above the plan's estimate of about 36 islands and 600
cells, so the west pitch was widened to 16.72 x 17.92 um (20 islands there) and each island given one
tie cell for its 32 data inputs: 37 islands of 17 cells, 629 cells (commit 872e30f, runs.csv row
spares_37). The plan's 10 ps bound on the insertion delay is against release 1.1 (201.6 ps at SS),
not against this run without spares; the released layout reads 212.7 ps at SS (run record
"Release 2.0").
