Clear corner and tie-high spares in the release 3.0 layout
==========================================================

Two base layout items of release 3.0 (specification, section Release 3.0, subsection Base layout) went
into the flow: routing blockages over the corner that the 1.1 and 2.1 abstracts leave clear, and a
TIEHIx1 in every spare island. We took the RTL of commit c6b0e41, with the per-tap clock gates of the
coefficient bank, through the flow to the final layout twice in empty build folders: once with the
flow of c6b0e41 (the baseline) and once with the flow of commit 8df773e, which holds both items.
Every figure below comes from these two runs. No sign-off ran on either layout.

Clear corner
------------

The baseline keeps the router out of the keep-out alone, from (148.5, 83.43) um. Its route left two
nets in the strip between the keep-out and the released abstracts' clear corner, and its hand-off
abstract fails the drop-in check against both pin tables:

.. code-block:: text

    DIFF keep-out: OBS M2 148.446 84.816 148.451 84.834 lies in the keep-out 148.446 83.255 173.502 108.54
    DIFF keep-out: OBS M3 149.724 83.165 149.742 83.357 lies in the keep-out 148.446 83.255 173.502 108.54
    DIFF keep-out: OBS M4 148.321 1.296 148.853 83.352 lies in the keep-out 148.446 83.255 173.502 108.54
    FAIL dropin: 6 differences between build/handoff/nle.lef and pins/release_2_1_pins.csv

The wires are ``_006114_`` on M2 and ``_006236_`` on M3 and M4. The abstract writer merges
neighbouring shapes, so the M4 wire shows as obstructions that run down to y 1.3 um.

The 2.1 abstract's clear corner starts at (148.446, 83.255) um, 36 nm south of 1.1's, and holds it, so
the floorplan now blocks M1 to M7 from one minimum spacing inside 2.1's corner. A placed abstract
written with these blockages kept shows them as M1 and M2 obstructions over the whole corner and fails
against both tables, as design review R34 found. The abstract step removes them first:

.. code-block:: text

    abstract: 7 blockages in the clear corners left out of nle.lef
    PASS dropin: outline, keep-out and 903 pins of build/handoff/nle.lef as in pins/release_1_1_pins.csv
    PASS dropin: outline, keep-out and 903 pins of build/handoff/nle.lef as in pins/release_2_1_pins.csv

The abstract's clear corner now starts at (148.446, 83.202) um. We also read every wire and via below
M8 from the final DEF, and none lies in either corner.

Tie-high cells
--------------

Each island now holds ``spare_<island>_tiehi_0``, a TIEHIx1 in RVT, fixed and held from resizing and
removal like the gates, with its output open. It sits in the island's second row, which stays shorter
than the first, and the islands' centres moved by 0.1 um at most. The spare check requires exactly one
per island, and its new fault case, which renames i14's tie-high out of the island, fails on the island
contents:

.. code-block:: text

    FAIL island contents: 37 islands, 665 spare cells, ...; 1 found, first ['i14 tie-high TIEHIx1, 0 found']

On the final layout the spare check passes with 666 cells. The route covers 522 of the 555 unused
spare outputs (14 gates and the tie-high of each island) with M2 wires, and closes one,
``spare_i22_aoi22_0/Y``, on which every M2 track over the pin is taken. Release 2.0 had none closed.

The 37 cells alone changed the placement. With only the spare change on the baseline, the placement's
worst setup at ideal clocks went from -4.1 to -24.9 ps (TNS from -4.1 to -323.1 ps), the same as with
both items, so the blockages did not change it. After routing, the flow's own timing of the new
layout is better than the baseline's and needed no repair round.

Before and after
----------------

====================================  ===========================  ===========================
figure                                baseline (c6b0e41 flow)      both items (8df773e flow)
====================================  ===========================  ===========================
placement, worst setup / TNS          -4.1 / -4.1 ps               -24.9 / -323.1 ps
route, func SS setup                  +45.9 ps                     +52.8 ps
route, func FF hold                   +7.7 ps                      +9.2 ps
route, shift FF hold                  +7.2 ps                      +8.3 ps
repair rounds after routing           1 (122 nets), then           0
                                      +45.9 setup, +12.1 hold
detailed route violations             0                            0
global route overflow                 none                         8 edges, none at the end
wire length                           441,147 um                   432,783 um
standard cells with spares            53,533 (629 spares)          53,967 (666 spares)
wires below M8 in the clear corner    6 shapes, 2 nets             none
drop-in, hand-off abstract            FAIL against 1.1 and 2.1     PASS against 1.1 and 2.1
====================================  ===========================  ===========================

Slacks are the flow's, from build/pnr/reports/10_repair_slack.rpt, timed on the sign-off's
extraction in both modes at SS, TT and FF. They steer the repair and decide nothing.

Not checked
-----------

- No sign-off ran on either layout, so the slacks above are the flow's alone, and DRC beyond the
  router's own check, power and IR drop were not measured.
- The floorplan check fails on both layouts on the plan utilization: the netlist of c6b0e41 starts at
  53.60% of the core less the keep-out, above the 53.5% bar. The spares and the blockages do not
  enter that figure.
- doc/spare_cells.csv was not written again. It holds the released 2.0 layout that 2.1 uses, and the
  3.0 layout is not final.
