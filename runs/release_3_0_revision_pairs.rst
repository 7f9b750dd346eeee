Revision tie pairs in the release 3.0 placement
===============================================

Release 3.0 takes each bit of REVISION from a TIEHI and TIELO pair of its own, so that a later
metal-only release can change the number by moving bit nets (specification, section Release 3.0). We
took the 3.0 RTL of commit 7d6925f through the flow to placement, with and without the pair stage,
and timed every CI step of commit 2f4776c in an empty build folder. All figures below come from these
runs. Nothing was routed.

Repair split seven bit nets
---------------------------

The flow of commit 7d6925f has no pair stage. Its placement's ``repair_design`` left every tie cell
in place, but it gave one of the two loads of seven bit nets a TIELOx1 of its own:

.. code-block:: text

    - _051911__6256 TIELOx1_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30672 51030 ) FS ;
    - net6256 ( _051911__6256 L ) ( _051911_ A2 ) + USE SIGNAL ;

Bits 1, 3, 4, 5, 11, 13 and 15 were split this way, and a fix of any of them would have had to move
two nets. The open cells of the pairs, which drive nothing, were placed on the bottom rows near
x 150 um, more than 100 um from their partners.

The placement stage now holds the 32 tie cells and their output nets before repair. After
legalization it fixes each pair, TIEHI west of TIELO, on the free sites nearest its read data
register. Synthesis writes the bit nets with one or two loads each, and after placement every one of
them is still driven by its own tie cell alone.

Held before the global placement
--------------------------------

The first version held the cells before the timing-driven global placement. The placement then came
out different, and its worst setup slack at ideal clocks fell from -9.1 to -55.3 ps (TNS from -23.8
to -1,919 ps, its worst endpoints on the sum registers of ``g_path[18]`` and ``g_path[19]``).
Held after the global placement and before repair, the placement's timing and electrical reports are
the same as those of the flow without pairs, line for line. Commit c37c0bd made that change.

=======================================  =================  ===============  ================
figure at placement                      no pair stage      held before      held after
                                         (7d6925f)          placement        placement
=======================================  =================  ===============  ================
worst setup, ideal clocks                -9.1 ps            -55.3 ps         -9.1 ps
setup TNS                                -23.8 ps           -1,919.1 ps      -23.8 ps
utilization, without spares              55.21%             55.22%           55.21%
global route overflow                    4 edges            6 edges          1 edge
bit nets with a second tie cell          7                  0                0
pairs abutted, fixed, within 3 um        none               16               16
=======================================  =================  ===============  ================

The repair now reports 44 held constant outputs that it leaves as they are, seven more than the 37
spare tie cells, bit 11's TIELO among them (tools/README.rst, section Spare cells).

Pair places
-----------

From ``make revision-ties`` on build/pnr/7_place.def. Places are cell centres in um; a pair's centre
is the middle of its two cells. Every pair is 0.324 um wide and lies in a row next to its
register's:

===  ==================  ==================  =============
bit  pair                register            distance (um)
===  ==================  ==================  =============
0    51.354, 40.905      51.354, 41.175      0.27
1    49.626, 13.905      49.491, 14.175      0.30
2    51.516, 16.605      51.543, 16.875      0.27
3    48.870, 25.245      48.897, 24.975      0.27
4    45.036, 9.045       45.063, 9.315       0.27
5    45.684, 12.555      45.441, 12.825      0.36
6    45.036, 10.665      45.063, 10.935      0.27
7    44.820, 10.395      45.171, 10.125      0.44
8    49.572, 23.625      49.599, 23.355      0.27
9    47.358, 13.635      47.385, 13.365      0.27
10   51.408, 17.685      51.435, 17.955      0.27
11   52.110, 16.335      52.137, 16.065      0.27
12   50.652, 16.065      50.625, 16.335      0.27
13   49.734, 15.795      49.437, 15.525      0.40
14   50.544, 19.845      50.571, 20.115      0.27
15   48.330, 12.555      48.357, 12.825      0.27
===  ==================  ==================  =============

The worst pair, bit 7, lies 0.44 um from its register against the reach of 3 um. The check passed all
six items, and its fault cases each failed the item that they name:

==================  ===================  =============================================
case                item                 the check's finding
==================  ===================  =============================================
both_cells          bit nets             bit 4's open TIEHI on the bit net beside its TIELO
missing_cell        pairs present        bit 11 without u_low
not_fixed           pairs fixed          bit 3's TIEHI PLACED
out_of_reach        reach                bit 12 100.03 um from its register
pulled_apart        pairs abutted        bit 5 with a gap of 0.315 um
slvt_cell           cell kinds           bit 14's TIELO in SLVT
wrong_cell          bit nets             bit 9's net on its TIELO, the TIEHI open
==================  ===================  =============================================

Equivalence
-----------

``make equiv-placed`` proves the placed netlist equal to the 3.0 RTL in 23 s. The equivalence checker
reads the tie cells by their function, so the proof covers the value that the pairs give, and no hint
was needed for them.

The fault job proves the placed netlist against a copy of the RTL that reads 0x0301, bit 0 moved to
its TIEHI. With the inputs free it ended without an answer after 2.7 minutes, both with the hints of
the 3.0 synthesis and with those of the copy's own synthesis: the checker found runs in which the
registers differed, but none that carried the difference to a port, since a read must hit 0x0FC. With
the resets named as well it had no answer after 20 minutes. The job now holds the read address at
0x0FC, and finds the designs unequal, with the difference at ``s_axi_rdata[0]``, in 101 s
(``make equiv-placed-revision-fault``). A fault with a bit moved from TIEHI to TIELO was not run.

Early sign-off
--------------

``make early`` on the placed DEF ended in SIGNOFF PARTIAL with all five of its checks passing (lock,
placement, exceptions, constrained and sdc), in 203 s.

The sign-off's RTL comparison reads the layout's DEF (``files.def``), so it cannot run on the
synthesized netlist: pointed at it by a scratch configuration outside the repository, it stopped
reading the netlist as a DEF (DEFPARS-6017). Pointed at the placed DEF, ``--only rtl`` passed in
1,033 s:

.. code-block:: text

    PASS  rtl          7 of 7 items passed, 1033 s
            note: not a full proof: 548 of 26242 compare points rest on 20000 random cycles (u_coef_bank.product_r ...

Its report gives 342 of 342 outputs and 7,748 of 8,296 registers' next states proved, the read data
registers among them. Against a scratch copy of the RTL that reads 0x0301 it failed at the one
register that the moved bit feeds, so it sees the value that the pairs give:

.. code-block:: text

    FAIL  rtl          5 of 6 items passed, 1316 s
            fail registers: 1 of 8296 registers' next states differ from the RTL: u_axi_slave.s_axi_rdata[0]

CI steps
--------

Each step of ``make ci`` ran alone in an empty build folder on commit 2f4776c, and the faults of
``check-faults`` one by one, since the first failing one stops it:

==================================  =========  ==========================================
step                                seconds    result
==================================  =========  ==========================================
model-test                          9          pass
bench (mutants, coverage)           187        fails: the bench still expects SLVERR at 0x0FC
macro-clocks                        1          fails: no model of the tie cells
xcheck                              1          fails: no model of the tie cells
place (from synthesis)              133        pass, floorplan check clean
cells                               6          pass, 0 off-list, SLVT 6.7% placed
spares                              5          pass, worst cell 17.5 um from an island
revision-ties                       3          pass, worst pair 0.44 um
dropin                              3          pass
scan-shift                          2          pass, 16 chains
equiv-placed                        23         proved equal
equiv-placed-revision-fault         101        unequal at s_axi_rdata[0], as it must
early                               203        SIGNOFF PARTIAL, 5 of 5 pass
check-faults                        127        all but xcheck-fault and macro-clocks-fault
==================================  =========  ==========================================

The bench, its macro clock runs and the four-state check fail on the 3.0 sources for reasons outside
the flow. tb/ is still the 2.0 bench, which expects SLVERR at 0x0FC (run ``test=axi``). The
simulator's RTL file lists load the kit's cell models from its inverter and sequential files alone,
and the tie cells stand in its simple-gate file. In a scratch copy with the 2.1 bench changes and the
REVISION word set to 0x0300, and with that file added to the lists, the bench passed with its mutants
and coverage in 327 s (one survivor, macro 5's write clock gate held on, as in 2.1), the macro clock
runs in 15 s and their fault in 16 s, and the four-state check in 1 s and its fault in 2 s. The
faults' 127 s count those two scratch times.

With those figures the whole CI comes to about 16 minutes, inside the 20 that the requirements aim at.
