Macro grid stacks of release 2.0
================================

In releases 1.0 and 1.1 the grid generator joined each M9 strap over a macro to the macro's M4 supply
stripes with its own via stacks. Each stack had one M5 pad 0.864 um across and one M7 pad 0.872 um
across, while M5 and M7 run north-south and allow at most 0.48 and 0.64 um across (M5.W.2, M7.W.2). Its
M8 pad was 1.0 um long and 40 nm tall, below the 80 nm that M8 needs at that length (M8.W.3). Release
1.1 split the M7 pads after routing. The M5 and M8 pads stayed, and the deck's draws on the 1.1 layout
found up to 83 M5.W.2 and 166 M8.W.3 markers, one and two for each stack in the windows they checked.

The fix
-------

The macros now get no grid of their own. M8 blockages over them keep the core grid's M8 straps off the
macros while the grid is generated, and the grid script then draws one stack at each crossing of an M9
strap with a stripe of its net:

=========  ===================================================================
layer      shapes of one stack
=========  ===================================================================
V4, V5     four stacked cuts, every second M5 track
M5         four pads of 0.024 x 0.084 um, as wide as the cut, on their tracks
M6         one bar 0.032 um tall on an M6 track, under the M5 and M7 pads
V6, V7     four stacked cuts, every second M7 track
M7         four pads of 0.032 x 0.070 um, as wide as the cut, on their tracks
M8         one bar of 0.438 x 0.120 um
V8         four cuts at 0.12 um
=========  ===================================================================

Every pad is long enough for its layer's minimum area. The M8 bar meets M8.W.2 to M8.W.4 at any length
under 1.8 um, and its 0.438 um edges need only 0.12 um of spacing to the next bar, 0.648 um away. The
deck keeps M8 shapes 1 um from any shape with an edge of 1 um (M8.S.8), and the core grid's M8 strap at
73.575 um runs just below the macro row, so the three stacks of each macro whose bars would come nearer
are left out: 680 stacks are drawn, where the generator drew 704. After drawing, the script checks
every pad it drew against the M5 to M8 width rules and the minimum areas, and stops on the first that
breaks one. ``make grid-fault`` shows it stopping on the M7 pads of release 1.0::

    grid: 680 macro stacks, each with 4 M5 pads, 4 M7 pads and 4 V8 cuts; 24 left out beside the core grid's M8 straps
    grid: 6800 stack pads on M5 to M8 keep the width rules

    grid: the M7 pad (23.132 74.997 24.004 75.051) um of the stack on
    u_snapshot.g_macro\[0\].u_sram.u_macro/VDD breaks M7.W.2, 872 nm wide

Outside the macros the core grid is the same shape for shape, which we compared on the database
written by the grid stage.

The runs
--------

The flow ran from synthesis to the GDS at commit 332f4ef, with four threads, and routed with no router
marker. The same final DEF came out of a second run. On that layout the sign-off ran its deck with
four seeds, two side by side at a time, each as ``signoff run signoff/nle.toml -j 4 --only drc --seed N``
with its own output folder, and then ``--only grid,ir``. Each deck run took 15 to 17 minutes.

=====  ======================  =========================  ==================================
seed   stack windows drawn     markers on 1.1, same seed  markers on 2.0
=====  ======================  =========================  ==================================
2      x3y7 x5y7 x6y7          42 M5.W.2, 84 M8.W.3       none in M5.W.2, M7.W.2 or M8.W.3
3      x12y7 x9y9              79 M5.W.2, 158 M8.W.3      none
4      x10y7 x3y8 x10y8        44 M5.W.2, 88 M8.W.3       none
7      x2y7 x6y7 x6y8 x5y10    83 M5.W.2, 166 M8.W.3      none
=====  ======================  =========================  ==================================

Every draw passed. scripts/eco_windows.py placed each run's cuts on the die's 18 x 11 windows. The
stacks lie in 32 windows, columns 2, 3, 5, 6, 9, 10, 12 and 13 of rows 7 to 10, and the four draws
checked 11 of them, which hold 172 of the 680 stacks. From seed 7::

    PASS  drc          3 of 3 items passed, 892 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 40 of the die's 198 windows; --seed draws others

Within 0.3 um of a stack, the unjudged rules still give markers of two kinds:

- V5.M6.AUX.2 and V7.M8.AUX.2, 117 to 339 a draw: each of the four cuts on a bar lies inside the M6
  or M8 bar, and no cut meets an end of it. The rail stacks below show how a single cut passes. Every
  routed V5 breaks the first as well.
- M5.S.5, 0 to 22 a draw: a signal wire on the next track runs beside an M5 pad for less than the
  44 nm that the deck asks. The router is not given this rule, so these are listed and not fixed by
  hand.

Counted the same way under seed 7, the 1.1 stacks gave 440 V4.M5.AUX.2, 295 V6.M7.AUX.2, 79 M8.S.8
and 590 V7.M8.AUX.2 markers, where the 2.0 stacks give none of the first three and 295 of the last.

The deck still finds 3,072 to 3,458 M8.W.2 markers a draw. They lie at the core grid's stacks from the
rails, whose M8 pieces are 0.188 x 0.040 um, and none at the macros.

Static drop
-----------

======================  =====================  =====================
figure                  release 1.1            release 2.0 grid
======================  =====================  =====================
worst drop, VDD         0.82%                  0.93%, 6.50 mV
worst drop, VSS         0.69%                  0.88%, 6.13 mV
drop at the macros      1.43 mV, 1.47 mV       1.16 mV, 1.22 mV
======================  =====================  =====================

::

    PASS  grid         7 of 7 items passed, 91 s
    PASS  ir           2 of 2 items passed, 613 s
            note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 21 pin shapes on M9

The macros see less drop than before, because each stack now has four V5 cuts where the generated one
had a single cut. The worst points lie at standard cells of the new placement, an input buffer at the
west edge for VDD and a cell west of the first macro for VSS. The grid there is unchanged. The drop
stays well inside the specification's 3%.

What stays open
---------------

- 21 of the 32 stack windows are unchecked after four draws: x9y7, x13y7, x2y8, x5y8, x9y8, x12y8,
  x13y8, x2y9, x3y9, x5y9, x6y9, x10y9, x12y9, x13y9, x2y10, x3y10, x6y10, x9y10, x10y10, x12y10 and
  x13y10. Every stack has the same shapes, and the script's own check covers all 680.
- The core grid's M8.W.2 markers, which this change leaves as they were.
- The router's check of the technology LEF's rules on the drawn stacks was not run here. The
  sign-off's routing check will see them in the whole run.
- Timing and power were not judged on this layout; the flow's own report read +19.0 ps of setup at SS
  and +6.4 ps of hold at FF.

Rail stacks
-----------

Until now the grid generator joined the rails to the M9 straps, with one stack at every crossing of a
rail and a strap of its net. Its M5 pad was 46 nm wide around a 24 nm V4 cut (V4.M5.AUX.2), and its M8
piece measured 0.188 x 0.040 um, below the 60 nm that M8 needs at that length (M8.W.2). The stacks on
the four rails each side of an M8 strap came within 1 um of it (M8.S.8), and those on the nearest rail
each side within 0.12 um (M8.S.6). Over four deck draws this gave 8,644 M8.W.2, 4,322 V4.M5.AUX.2,
824 M8.S.8 and 408 M8.S.6 markers.

The grid script now draws these stacks as well, at the same 6,796 crossings:

=========  ====================================================================
layer      shapes of one rail stack
=========  ====================================================================
V2, V3     one cut each on the M3 track nearest the stack's column
M4         one bar of 0.084 x 0.024 um
V4, V5     one cut each on the M5 track nearest the column
M5         one pad of 0.024 x 0.084 um, as wide as the V4 cut
M6         one bar 0.054 um tall, from the V5 cut's west edge to 0.027 um past the V6 cut
V6, V7     one cut each, 0.036 um east of the M5 track
M7         one pad of 0.032 x 0.070 um
M8         one pad of 0.120 x 0.064 um, with the V7 cut at its west end
V8         one cut, 0.044 um east of the V7 cut
=========  ====================================================================

The M8 pad meets M8.W.2 and the minimum area, and the pads of neighbouring rails are 0.206 um apart.
No pad fits within 1.092 um of an M8 strap's middle, so the four rails each side of a strap rise on M7
instead, in one of two columns 0.42 and 0.25 um west of the M9 strap's middle. The nearer rail of each
pair takes the first column.

- A rail of the strap's net lands its riser's V7 cut in the strap (1,364 stacks).
- A rail of the other net runs its riser away from the strap, to an M8 pad 1.11 or 1.30 um from the
  strap's middle and 1.018 um or more from its edge (1,192 stacks).

No stack is left out, so every rail keeps a stack at each M9 strap it crosses, and the grid's own
connectivity check passes. The M9 straps end 9 nm past the outer rails. There the V8 cut moves up to
11 nm into the strap, still inside its pad, because a cut on the rail with its own M9 pad left 62 M9
minimum steps for the router. The script's pad check now covers the rail stacks, 32,620 pads in all, and ``make grid-fault``
has a second case that draws the generated grid's M8 pieces::

    grid: 6796 rail stacks, of which 1364 rise on M7 to an M8 strap of their net and 1192 to
        an M8 pad clear of the other net's strap; 0 left out
    grid: 32620 stack pads on M5 to M8 keep the width rules

    grid: the M8 pad (140.624 107.17 140.812 107.21) um of the stack on the VDD rail at y = 107.19 um
    breaks M8.W.2, 40 nm wide and 188 nm long

The deck codes V5.M6.AUX.2 as follows, and V7.M8.AUX.2 the same way::

    v5.not_interacting(m6.enclosing(v5, 1.dbu, projection, two_opposite_sides_allowed).edges.with_angle(90))

A V5 cut therefore passes when its west or east edge lies on an end of the M6 shape above it. The
rail stacks put every V5 and V7 cut at the west end of its bar. The deck asks for no M6 or M8 beyond
these cuts, and the router's own check after routing found no marker. The rule stays unmet where four
cuts share one bar, as at the macros, and where a V7 lands inside an M8 strap.

Rail stack runs
---------------

The flow ran to the GDS at commit 4fb903f with four threads. Commit 225c067 only changes how a stack
whose V8 cannot fit is handled, and its grid writes the same DEF. The router finished with no marker.
The repair loop met its goals after one round, at 90 nets (reports/10_repair_slack.rpt)::

    9_route: func  SS setup     52.9 ps  hold     32.1 ps
    9_route: func  FF setup    320.9 ps  hold      7.1 ps
    10_repair_1: func  SS setup     52.9 ps  hold     32.1 ps
    10_repair_1: func  FF setup    320.9 ps  hold     12.3 ps
    10_repair_1: shift FF setup    906.3 ps  hold     12.3 ps
    repair: 10_repair_1 meets the goals

The deck then ran with the same four seeds as before, two draws side by side. Every draw passed, with
no judged marker.

=====  ========  ================================  ========
seed   result    markers in unjudged stock rules   time
=====  ========  ================================  ========
2      PASS      11,373 in 11 rules                964 s
3      PASS      12,629 in 10 rules                959 s
4      PASS      11,697 in 10 rules                666 s
7      PASS      11,531 in 11 rules                637 s
=====  ========  ================================  ========

scripts/drc_markers.py counted the markers that touch the grid over the four draws, merged by rule
and box:

=============  ===================  ====================  ===========================================
rule           macro stacks only    with the rail stacks  where they lie now
=============  ===================  ====================  ===========================================
M8.W.2         8,644                0
V4.M5.AUX.2    4,322                0
M8.S.8         824                  0
M8.S.6         408                  0
V5.M6.AUX.2    5,023                701                   all at the macro stacks
V7.M8.AUX.2    5,023                1,129                 701 at the macros, 428 in the M8 straps
M5.S.5         22                   57                    signal wires beside M5 pads
M4.S.3, S.4    14                   33                    signal wire ends beside M4 bars
M4.S.5         not listed           16                    signal wires beside M4 bars
=============  ===================  ====================  ===========================================

A further 142 V5.M6.AUX.2 markers touch a macro stack and a routed V5 at once. The spacing markers
beside the pads rose from 36 to 106. The riser columns move 2,556 stacks' M3 to M5 pieces to new
places, and the narrower M5 pad probably brings a wire on the next track into the deck's parallel run
check, which we did not confirm.

Rail stack drop
---------------

``--only grid,ir`` passed::

    PASS  grid         7 of 7 items passed, 77 s
    PASS  ir           2 of 2 items passed, 472 s

======  ===========================  ==========================================
rail    macro stacks only            with the rail stacks
======  ===========================  ==========================================
VDD     0.93%, 6.50 mV               1.19%, 8.30 mV at hold10925 (1.323, 63.99)
VSS     0.88%, 6.13 mV               0.75%, 5.22 mV at clkbuf_2_2_0_clk (98.766, 45.9)
======  ===========================  ==========================================

The worst VDD point lies at a hold buffer on the west edge, as before the change. A rail that rises on
M7 reaches its M9 strap through up to 1 um more of M7, which adds some drop near the M8 straps. Both
rails stay well inside the specification's 3%.

What the rail stacks leave open
-------------------------------

- V7.M8.AUX.2 at the 1,364 rail stacks whose V7 lands in an M8 strap. These rails could rise away from
  the strap to a pad of their own, like the rails of the other net, which was not tried here.
- V5.M6.AUX.2 and V7.M8.AUX.2 at the macro stacks, where four cuts share each bar.
- M5.S.5, M4.S.3, M4.S.4 and M4.S.5 where a signal wire ends or runs beside a stack's pad or bar. The
  router is not given these rules, so they are listed and not fixed by hand.
- The sign-off's routing check, which judges the stacks against the technology LEF, was not run on
  this layout.
