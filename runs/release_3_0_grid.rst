Release 3.0 grid
================

Release 2.0's grid left markers in two rules of the kit's DRC deck that the sign-off does not judge:
V5.M6.AUX.2 (1,609 over its 23 draws) and V7.M8.AUX.2 (2,252), all on the grid script's own cuts.
Release 3.0 is a new base layout, so the M6, M8, V5 and V7 masks may change, and the grid script now
draws its stacks so that neither rule fires.

What the rules ask
------------------

The deck gives both rules the same text and code, here for V5::

    V5.M6.AUX.2 : V5 must exactly be the same width as M6 along the direction perpendicular to the M6 length
    v5.not_interacting(m6.enclosing(v5, 1.dbu, projection, two_opposite_sides_allowed).edges.with_angle(90))

The text asks for a cut as wide as the wire across its length. The code keeps only the vertical
(east and west) edges where M6 encloses the cut by zero, and it flags every cut that touches none of
them. M6 and M8 run east-west, so a cut passes only when its east or west edge lies on an end of the
M6 or M8 shape above it. A cut whose top and bottom lie on the bar's long edges, as the text has it,
still fails. A few single cuts were run through the kit's deck in a scratch layout, outside the
project, to learn where the code draws the line:

===============================================================  =========
cut and metal above it                                           result
===============================================================  =========
V5 inside a 32 nm M6 bar, away from its ends                     marker
V5 at the west end of a 32 nm or 54 nm M6 bar                    passes
V5 at each end of one 54 nm M6 bar                               passes
V5 at each end of one 32 nm M6 bar                               both marked
V7 inside an M8 strap, or with its top on the strap's edge       marker
V7 at each end of one 0.12 um M8 bar                             passes
===============================================================  =========

Release 2.0's macro stack put four V5 cuts under one 32 nm M6 bar and four V7 cuts under one M8 bar,
with every cut away from the bar's ends, and the rails of an M8 strap's own net landed their V7
inside the strap. The rail stacks' other cuts already sat at the west end of their bars.

The change
----------

The macro stack keeps four cuts on every layer. Its four M7 columns now lie three M7 tracks apart
(0.192 um), and each column has its own M5 pad and M6 bar:

=========  ==================================================================================
layer      shapes of one macro stack
=========  ==================================================================================
V4, V5     one cut of each per column, on the nearest M5 track at least 15 nm west of the column
M5         one pad of 0.024 x 0.084 um per column, as wide as the cut
M6         one bar 0.032 um tall per column, from the V5 cut's west edge to 0.027 um past the
           V6 cut, and at least 69 nm long for the minimum area
V6, V7     one cut of each per column
M7         one pad of 0.032 x 0.070 um per column
M8         two bars of 0.224 x 0.120 um, each joining two columns with a V7 at either end, 0.16 um
           apart
V8         two cuts in each M8 bar, 0.12 um apart
=========  ==================================================================================

A rail within 1.092 um of an M8 strap now rises to an M8 pad 1.11 or 1.30 um from the strap's middle
whichever net the strap carries, as the rails of the other net already did. The 1,364 stacks that
landed in a strap of their own net now end on pads, and the M8 straps reach the rails only through
the M9 straps. The grid stage's log, before and after:

.. code-block:: text

    grid: 680 macro stacks, each with 4 M5 pads, 4 M7 pads and 4 V8 cuts; 24 left out beside the core grid's M8 straps
    grid: 6796 rail stacks, of which 1364 rise on M7 to an M8 strap of their net and 1192 to
        an M8 pad clear of the other net's strap; 0 left out
    grid: 32620 stack pads on M5 to M8 keep the width rules

    grid: 680 macro stacks, each with 4 V5 cuts on M6 bars of their own, 4 V7 cuts at the ends of M8 bars and 4 V8 cuts; 24 left out beside the core grid's M8 straps
    grid: 6796 rail stacks, of which 2556 rise on M7 to an M8 pad clear of the nearest M8 strap; 0 left out
    grid: 36704 stack pads on M5 to M8 keep the width rules

Every shape of both nets is joined (the grid's own connectivity check), and the pad check covers the
new bars. ``make grid-fault`` still stops on both of its cases. Its wide M7 pad case sets a single M7
column, as before, because four pads 0.872 um wide would overlap:

.. code-block:: text

    grid: the M7 pad (23.132 74.997 24.004 75.051) um of the stack on
        u_snapshot.g_macro\[0\].u_sram.u_macro/VDD breaks M7.W.2, 872 nm wide
    grid-fault: the grid stopped on the macro stacks' wide M7 pads as it must
    grid: the M8 pad (140.624 107.17 140.812 107.21) um of the stack on the VDD rail at y = 107.19 um
        breaks M8.W.2, 40 nm wide and 188 nm long
    grid-fault: the grid stopped on the rail stacks' thin M8 pieces as it must

The runs
--------

The flow ran from synthesis to the GDS with this grid script (``make TOOL_THREADS=4 final gds``), on
the 3.0 RTL of commit c6b0e41. The router finished with no marker, and the repair loop met the release's
goals after one round (func SS setup +51.4 ps, func FF hold +10.4 ps, shift FF hold +10.0 ps, in
reports/10_repair_slack.rpt). On that layout the deck ran alone with seeds 2, 3 and 7, one draw at
a time, each as ``make drc-draws`` with four cores and its own folder, and ``make drc-markers`` and
``make drc-windows`` read them.

=====  ======  =========  ===========  =====================  =====================
seed   result  deck time  new windows  stack windows          marker lines
=====  ======  =========  ===========  =====================  =====================
2      PASS    1,117 s    40           x3y7 x5y7 x6y7         11,636
3      PASS    1,167 s    31           x12y7 x9y9             12,298
7      PASS    889 s      22           x2y7 x6y8 x5y10        11,498
=====  ======  =========  ===========  =====================  =====================

Together the three draws checked 93 of the 198 windows, with 142 of the 680 macro stacks (8 of the
32 windows that hold stacks) and 3,674 of the 6,796 rail stacks. The deck found no marker in a rule
that the sign-off judges, and no rule that release 2.0's draws did not already list.

Before and after, counted by ``make drc-markers`` (release 2.0 from its record, on the same grid
shapes, since the grid script did not change between 2.0 and commit c6b0e41):

=====================  ===========================  ======================================
rule                   release 2.0, 23 draws        this grid, seeds 2, 3 and 7
=====================  ===========================  ======================================
V5.M6.AUX.2, grid      1,609                        0
V7.M8.AUX.2, grid      2,252                        0
V7.M8.AUX.2, router    0                            0
V5.M6.AUX.2, router    21,392                       13,798
M4.S.3, M4.S.4, grid   23, 18                       12, 8
M4.S.5, M5.S.5, grid   25, 97                       15, 57 (2 of them at macro stacks)
=====================  ===========================  ======================================

Every V5.M6.AUX.2 marker left lies on a V5 of the router's own vias, and none has the box of a V5
cut that the grid drew. These are not the grid's, and no grid change can remove them. The spacing
markers beside grid pads are rules that the technology LEF does not give the router, listed as
before. Over the 93 windows they come to about one a window, as in release 2.0 (163 over 172
windows). The windows of these seeds hold 568 V5.M6.AUX.2 and 927 V7.M8.AUX.2 markers of the old
grid's shapes, counted in the run on the grid alone below.

As a check on the whole die, which the draws do not reach, the grid stage's supply shapes were also
streamed alone (M3 to M9 with the macros' M4 stripes) and ran the kit's deck over all of it, by hand
and outside the project's targets. The old grid gave 2,720 V5.M6.AUX.2 and 3,406 V7.M8.AUX.2 markers
(680 stacks with four cuts, and 686 strap landings), the new one none in any rule of the deck but
V2.AUX.1, which fires only because M2 was left out of the stream.

Static drop
-----------

The sign-off's grid and ir checks judge the grid on the 3.0 release layout; their figures stand in
the release record. On this trial layout the flow's own ``make ir`` was run (typical corner, every net at 0.5 toggles a cycle, so about 119 mW
in all, far above the sign-off's workload), against the same flow with the grid script of commit
c6b0e41, run from an export of that commit into a separate build folder. The two placed layouts are
the same cell for cell. The clock tree, the routing and the repair differ after that.

======  ===================================  ===================================
rail    grid of commit c6b0e41               this grid
======  ===================================  ===================================
VDD     1.62%, 11.34 mV; macros 9.19 mV      1.60%, 11.23 mV; macros 8.95 mV
VSS     2.02%, 14.15 mV at macro 5           1.98%, 13.88 mV at macro 6
======  ===================================  ===================================

The worst VDD point is an edge tap cell at the west edge, (1.134, 67.77) um, in both layouts, and the
worst VSS point a macro of the north row. In both, the drop tool warns that up to 4.5% of a macro pin's
metal has no via of its own and takes it as joined through the macro.

The drop stays well inside the specification's 3% per rail. The longer M7 risers of the rails that
used to land in their strap change little, because those rails still reach the same M9 strap.

What was not run
----------------

- The full-die draws. After three draws 105 of the 198 windows are unchecked, among them 24 of the 32
  windows that hold macro stacks (x9y7, x10y7, x13y7, x2y8, x3y8, x5y8, x9y8, x10y8, x12y8, x13y8,
  x2y9, x3y9, x5y9, x6y9, x10y9, x12y9, x13y9, x2y10, x3y10, x6y10, x9y10, x10y10, x12y10 and
  x13y10). Every macro stack has the same shapes, and the run on the grid alone covers all of them.
- The run on the grid alone is no make target. It was made by hand from the grid stage's database and
  is given only as a figure for the whole die.
- A draw of the old grid on this placement. The before figures are release 2.0's draws and the run on
  the grid alone.
- The sign-off's routing check, which judges the drawn stacks against the technology LEF, LVS and the
  rest of the sign-off. The router's own check after routing found no marker.
- Timing and power were not judged on this layout beyond the flow's repair report.
