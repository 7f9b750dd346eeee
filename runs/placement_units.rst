Placement by unit against the floorplan
=======================================

We drew the final layout of commit 01c6047, the layout of the run record "Sign-off after the
configuration-reset stop", by unit and measured it against the specification's floorplan (section
Floorplan). ``make unit-picture`` runs scripts/placement_units.py on the final DEF and writes the
picture below (doc/placement_units.png) and a report of the figures quoted here.

.. image:: ../doc/placement_units.png

Registers and macros keep their hierarchy in their flat names. The combinational cells of synthesis
and of repair have none, so each takes the unit that most of its loads belong to, looking through
buffers, and a cell with no such load takes the unit of its drivers. Three cells are left unassigned.
Clock tree, port and repair buffers are grey, and fill and tap cells are left out. The worst setup
endpoints are the sign-off's own, from its SS timing of func mode on the same layout.

What follows the plan
---------------------

- The symbol paths stack in symbol order. The west pins run from south to north, so the order is
  measured in y: the rank correlation with the mean y of each symbol's 18 input pins is 0.993 for the
  paths' centroids, 0.992 for their registers alone and 0.998 for the input sample registers.
- Inside each band the pipeline runs west to east. Averaged over the 25 paths, the rank 3 registers
  (lookups and first carry-save levels) sit at x = 126.4 um, rank 4 at 137.7, the transit registers at
  157.6 and the output registers at 168.6, beside the east pins.
- Each product copy feeds only its own paths. No copy register reaches logic of another third.
- The input sample registers stand in a strip along the west pins (mean x = 9.5 um).

Where it departs
----------------

- The path bands fill only the eastern third of the die (path centroids at x = 126 to 135 um), and
  the lookups start at x = 121 to 131 um rather than beside the west strip. The coefficient bank
  (centroid 54.3, 34.3), the engine (35.4, 44.9) and the configuration logic (38.0, 44.9) take the west
  and middle, so the bank lies west of the lookup column, not east of it. The slicer's rank 2 registers
  are drawn along the way east: regions at x = 44.0 um, the delayed estimates at 86.8 and the region
  history at 111.2.
- The centroids of the paths' registers lie between y = 6 and 75 um, mostly under the macro row, while
  their pins span 5 to 104 um. The paths form three groups around the copies, with gaps of about 10 um
  above paths 7 and 16. By their registers, path 1 lies south of path 0 (5.9 against 8.7 um), and path
  24 south of paths 21 to 23 (70.7 against 71.4 to 75.2 um).
- The copies sit just west of the lookups, between them and the bank's product registers (69.8, 34.2),
  instead of at the thirds of the band stack. The south and north copies are 11 and 16 um off the
  middle of the paths they feed.
- The engine's cells are centred 41 um west and 46 um south of the macros' centre (76.3, 90.6). Its
  row registers, which take the macros' read data, stand beside the macros at (71.4, 81.2).
- The configuration logic is centred 45 um north of its AXI pins (south edge, x = 3 to 81 um).

======================  ==============  ===========  =====  =======  ======  =======  =======
copy                    registers x, y  paths fed y  loads  mean um  max um  buffers  wire um
======================  ==============  ===========  =====  =======  ======  =======  =======
south (paths 0 to 7)    117.2, 25.2     14.3         1392   15.8     59.3    63       4,075
middle (paths 8 to 16)  120.0, 39.9     41.2         1204   8.3      33.8    6        1,969
north (paths 17 to 24)  120.4, 49.8     66.0         1350   16.5     51.4    15       5,252
engine                  83.1, 34.6      (engine)     432    1.6      19.8    12       686
======================  ==============  ===========  =====  =======  ======  =======  =======

Distances are Manhattan, from each copy register to the first logic that reads it, through the repair
buffers on the way, and the wire is the half perimeter of those nets. The broadcast to the paths
takes 11,296 um, 3.0% of the 377,822 um of signal wire. Most wire stays inside a unit: 31.6% in the
paths, 20.6% in the bank and 14.0% in the snapshot.

Worst setup endpoints
---------------------

==  ========  ===============================================  ======  ==========  =============
#   slack ps  endpoint                                         unit    x, y um     start x, y um
==  ========  ===============================================  ======  ==========  =============
1   29.5      ``u_coef_bank.product_registers[80]``            bank    50.8, 62.8  49.4, 43.1
2   33.1      ``u_coef_bank.product_registers[78]``            bank    51.8, 63.0  49.4, 43.1
3   36.9      ``u_lms_engine.table_gradient_registers[72]``    engine  3.9, 46.8   15.1, 37.4
4   38.7      ``u_coef_bank.product_registers[32]``            bank    72.1, 57.4  49.2, 41.2
5   38.7      ``u_lms_engine.table_gradient_registers[74]``    engine  2.5, 46.8   15.1, 37.4
6   38.8      ``u_lms_engine.stage4_soft[0]``                  engine  80.1, 47.4  83.4, 36.6
7   39.2      ``u_lms_engine.table_gradient_registers[73]``    engine  3.8, 46.6   15.1, 37.4
8   39.5      ``u_coef_bank.product_registers[320]``           bank    51.2, 5.0   49.4, 43.1
9   39.8      ``u_coef_bank.product_registers[200]``           bank    60.1, 47.4  51.2, 34.2
10  39.8      ``u_coef_bank.product_registers[20]``            bank    68.4, 66.6  54.6, 29.0
==  ========  ===============================================  ======  ==========  =============

Every start is in the endpoint's own unit. The six bank endpoints are refresh multipliers fed from an
``entries_in_use`` register, the fanout already named in the run record "Placement trial at
NUM_TAPS = 9". Their product registers are spread from y = 5 to 67 um, 21 to 51 um from the entry
registers, and each of them drives four copies in different places. Three engine endpoints are table
gradient registers at the west edge. No path band holds one of the ten.

Copies held to their thirds, tried and dropped
----------------------------------------------

The copies were the one departure that a constraint by query can address without splitting a logic
cone, because they are registers alone. ``flow/place.tcl`` was given, before global placement, one
region per copy, spanning that copy's third of the band stack (25 bands under the macro row), with the
copy's registers added by name. The placer keeps every other cell out of a region, and a region marked
as suggested placed exactly as one marked as a fence: three boxes 40 um wide took 2,860 um2 out of the
top level, whose utilization rose from 47.6% to 54.9%. We therefore also tried boxes 12 um wide (x from
112 to 124 um, about the copy's area at the placement density) and such a box for the north copy
alone.

The placer's seed alone moves the placement's worst slack from -64 to -2 ps on the unchanged inputs,
so each setting was placed with seeds 1 to 3 (four threads each) and the unchanged flow with the same
seeds as the baseline. Seed 1 reproduces the committed layout. A placement took 17 s alone and 31 s
with three side by side (80 s with the fences), and the clock tree and routing about two minutes each.
The fenced copies did move: with 12 um boxes the south copy stood at y = 11.5 um for paths centred at
13.7, and the north copy at 62.5 for 69.3. But the paths' lookups were pushed out of the boxes, so the
mean distance from a copy to its loads grew (15.8, 8.3 and 15.4 um to 21.9, 29.7 and 22.5 um, seed 1)
and the broadcast wire grew from 9,914 to 23,625 um. The wire inside the paths grew from 118,598 to
134,357 um and inside the bank from 77,783 to 87,552 um.

Placement, slow corner with ideal clocks (mean of the seeds, range in parentheses):

========================  =====================  =====================  =======  ========  ============
setting                   WNS ps                 TNS ps                 HPWL um  route     routing used
                                                                                 estimate  (overflow)
                                                                                 um
========================  =====================  =====================  =======  ========  ============
unchanged, seeds 1-3      -31.2 (-64.4, -2.1)    -1,243 (-3,496, -2)    364,603  526,823   21.3% (0)
copies, 12 um, seeds 1-3  -71.3 (-94.1, -49.6)   -2,657 (-6,411, -645)  407,905  577,195   23.7% (0)
copies, 40 um, seed 1     -37.2                  -582                   453,164  634,387   26.5% (0)
north copy, seeds 1-2     -67.9 (-115.6, -20.1)  -940 (-1,734, -147)    384,544  551,702   22.5% (0)
========================  =====================  =====================  =======  ========  ============

Every setting lengthens the wire, by 5.5% for the north copy alone and 12% for all three, with no
gain in slack beyond the seed's spread. We took the 12 um boxes through the clock tree and routing
with all three seeds to see whether the later repairs win it back:

========================  ===========  ===========  ================  ==========  =====  ============
setting                   setup WNS    setup TNS    hold WNS ps       wire um     DRC    cells
                          ps (routed)  ps           (slow, fast)      (routed)           (buffers)
========================  ===========  ===========  ================  ==========  =====  ============
unchanged, seed 1         22.0         0            29.9, 8.0         418,581     0      51,698 (5,240)
unchanged, seed 2         22.5         0            18.8, 7.9         420,816     0      52,293 (5,717)
unchanged, seed 3         32.9         0            23.9, 8.2         417,084     0      50,942 (4,649)
copies, 12 um, seed 1     25.1         0            25.5, 6.7         465,323     0      52,267 (5,964)
copies, 12 um, seed 2     29.2         0            31.2, 10.3        467,425     0      52,195 (5,559)
copies, 12 um, seed 3     18.6         0            17.2, 4.9         460,196     0      51,916 (5,633)
========================  ===========  ===========  ================  ==========  =====  ============

The routed setup slack averages 25.8 ps unchanged and 24.3 ps with the fences, inside the seed's
spread, while the routed wire grows by 11% (418,827 to 464,315 um) and the gcells above 100% from
0.4% to 1.5 to 1.8% of the die. The placement script is therefore left as it was. The copies' places
are the placer's trade between the product registers in the bank, about 50 um to the west, and the
lookups they feed.

What was not run
----------------

- The 40 um boxes and the north copy alone were not taken past placement.
- The variants were taken through the flow's own timing only (slow and fast corners, extracted wires
  after detailed routing), not through the sign-off. The macros have a typical timing view, so timing
  through them is an estimate.
- The engine, bank and configuration logic were not constrained. Their named registers are a small
  part of each unit, and a fence would shut the unit's unnamed logic out of its own box.
- A unit of an unnamed cell is inferred from its connections, not taken from synthesis, so the
  boundary cells of two units may be drawn in either colour.
- The picture's endpoints are the sign-off's worst setup endpoints of func mode at SS. Hold and the
  shift mode are not marked.
