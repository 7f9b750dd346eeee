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

- V5.M6.AUX.2 and V7.M8.AUX.2, 117 to 339 a draw: the deck wants M6 and M8 exactly as wide as the cut
  in x, which no horizontal M6 or M8 shape can be. Every routed V5 breaks the first as well.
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
