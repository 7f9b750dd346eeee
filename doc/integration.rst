Integration notes
=================

``nle`` is one flat hardened block with the eight snapshot macros inside. Its ports and registers are
in the interface notes, and the specification derives the numbers below. Figures named "measured"
come from the whole sign-off of the release, whose run record is named in the README.

These notes describe release 3.0, the released layout, a new base layout of release 2.1's function
with less power. Section Releases gives what changed from each earlier release for the lane.

Outline and keep-out
--------------------

- The die is 173.502 x 108.54 um (18,832 um2), long side east-west, with the core 1.08 um inside each
  edge. The outline has been fixed since RTL freeze.
- The 25 x 25 um north-east corner is kept free below M8 for the lane's process and temperature
  monitor: no rows, cells, pins or wires of the block. The monitor's own wiring may use that area from
  M1 to M7. The abstract shows the corner free below M8.
- The block routes signals on M1 to M7 and owns M8 and M9 only for its supply straps.

Pins
----

=====  =====  =================================================================
edge   pins   contents
=====  =====  =================================================================
west   451    ``ffe_valid``, ``ffe_sample``, ``ffe_estimate``, in the FFE's pin order
east   301    ``fec_valid``, ``fec_soft``, ``fec_decision``, below the keep-out
south  149    ``clk``, ``cfg_clk_en``, resets, ``s_axi_*``, ``scan_*``
=====  =====  =================================================================

Signal pins alternate between M4 and M6. The FFE must present its 25 symbols in the order of
pins/ffe_pin_order.csv, symbol 0 at the south end, with each symbol's 18 pins (sample bits, then
estimate bits) together. The FEC decoder takes the results six cycles later from the east edge.

Supply
------

- ``VDD`` and ``VSS`` are M9 straps running north-south over the whole block, one over each macro.
  The lane grid connects to them on M9 and owns everything above.
- The block's static IR-drop budget is 3% of the 0.7 V supply on each rail, counting 1.5 mW for each
  snapshot macro. Measured in release 3.0: 1.07% (7.5 mV) on VDD and 0.87% (6.1 mV) on VSS at
  43.3 mW with the bench's workload at TT, fed from every M9 strap (release 2.0: 1.19% and 0.75% at
  46.9 mW). Drop in the lane grid above the block adds to it.
- Power: 43.3 mW at TT on the bench's workload in release 3.0, against 46.9 mW in releases 2.0 and
  2.1 (run record "Power of release 3.0").

Clocks and phase
----------------

- ``clk`` is the lane's core clock, 941 ps, a 25th of the symbol rate. It enters at the centre of the
  south edge and feeds one balanced tree inside, with 64 clock gates in it from release 3.0 (section
  Releases). In release 3.0 the mean insertion delay to the registers is 201 ps at SS, 149 ps at TT
  and 119 ps at FF, 4 to 12 ps less than in releases 2.0 and 2.1 (section Releases gives both).
- ``cfg_clk_en`` must be high in every second core cycle, one cycle ahead of the configuration
  fabric's clock edge. The block registers it at the south edge, and its configuration clock rises at
  the end of the cycle after each high cycle. The AXI port is timed on that clock, so the fabric's
  clock must rise on the same core edges.
- No other clock enters the block, and no crossing inside needs a synchronizer.

Resets
------

- ``rst_n`` and ``cfg_rst_n`` are asynchronous active-low inputs, each synchronized inside in two
  stages of its own clock. Inside, every reset is synchronous, because ASAP7's scan flops have no
  asynchronous reset, so ``clk`` must run and ``cfg_clk_en`` must toggle while either reset is low.
  Hold either low for at least three cycles of its clock. The one asynchronous clear is that of the
  AXI port's own synchronizer, which closes the port as ``cfg_rst_n`` falls.
- A core reset alone closes the AXI port about four core cycles before it clears the core logic and
  opens it again about five cycles after the core logic is released, and the first input cycle
  processed is presented three core cycles after ``rst_n`` rises, or eight after the edge before it
  falls if that is later (cycle ``F+3``, or ``E+8``). If ``rst_n`` is high for fewer than four cycles
  between two requests, no input presented between them is processed. It leaves the configuration
  registers as they were. During it ``fec_valid`` is low and every output is zero. The exact edges
  are in the specification, section Resets.
- A configuration reset alone closes the AXI port as ``cfg_rst_n`` falls, so that no handshake is
  made and no response given while it is low, returns the settings to their defaults and stops a
  sweep one core cycle before the settings change. A write whose address and data were both taken
  before the fall still takes effect, without a response, and every other access in flight is
  dropped. The datapath keeps running with its
  coefficients. Software that changed thresholds or steps must write them again.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, at the corner being timed.
Inputs are driven by a ``BUFx4_ASAP7_75t_R``.

=================================  =========  ==========  ==========  ==========================
ports                              clock      max (ps)    min (ps)    load
=================================  =========  ==========  ==========  ==========================
``ffe_*`` inputs                   clk        376         0
``fec_*`` outputs                  clk        470         0           2 fF
``s_axi_*`` inputs                 cfg_clk    1,030       0
``s_axi_*`` outputs                cfg_clk    1,030       0           4 fF
``cfg_clk_en``                     clk        470         0
``scan_en``, ``scan_in*``          clk        470         0
``scan_out*``                      clk        470         0           4 fF
=================================  =========  ==========  ==========  ==========================

The resets have no hold relation to either clock. Each has 941 ps from its pin to the first stage of
its synchronizer.

The hand-off SDC comes as one file for each mode and corner (``nle_func_ss.sdc`` and so on). Each is
the block's own constraint set with the reference register of every budget written out, the register
whose clock arrival is nearest the mean at that corner, so it needs no other file. Its header gives
that register's early and late arrival. With the hand-off netlist and SPEF in a plain timing session,
these files give exactly the sign-off's worst setup and hold slack, in both modes at SS, TT and FF
(``make check-handoff``, 1 ps allowed, 0.000 ps seen).

The shift files hold ``scan_en`` at 1 on the scan flops' ``SE`` pins rather than at the port, as the
block's own shift constraints do. A plain timing session passes no clock edge through a clock gate
whose test enable is a constant 1, so with the port held the registers behind the 64 clock gates
would go untimed in shift mode (release 3.0's shift hold then read 29.5 ps at SS where the sign-off
reads 24.9). Each scan flop shifts as before, and ``scan_en`` reaches the gates' test enables as a
timed input.

The timing models (``nle_ss.lib`` at SS 0.63 V 100 C, ``nle_ff.lib`` at FF 0.77 V 0 C) hold the
functional mode. Their arcs start at the clock port, so a lane that times the block by its model sets
each budget against the clock at that port plus the arrival that the SDC header states, the late one
for a ``-max`` budget and the early one for a ``-min`` budget:

=========  ===============  ===============  ===================  ===================
corner     clk, -max (ps)   clk, -min (ps)   cfg_clk in, -max     cfg_clk in, -min
=========  ===============  ===============  ===================  ===================
SS         225.6            191.2            215.2                206.4
FF         130.0            112.9            123.6                116.7
=========  ===============  ===============  ===================  ===================

The ``cfg_clk`` outputs use the late and early arrivals themselves (225.6 and 196.0 ps at SS, 128.8
and 111.5 ps at FF). The ``cfg_clk`` inputs differ from them by the spread of that clock's source
latency, which the flat timer removes from launch and capture as a common path. These are release
3.1's figures; release 3.0's stood 1 to 10 ps lower (216.7 and 185.4 ps for ``clk`` at SS).

With these arrivals, each port group's worst slack in the model agrees with the flat timing of the
same corner within 1 ps (release 3.1: at most 0.52 ps), but for the AXI inputs. The tool that writes
the models gives some cells longer delays than the sign-off's timer, so port by port the model of an
AXI input can lie up to 18.3 ps from the flat figure at SS (hold). In release 3.1 the AXI inputs'
worst setup at SS passes through an AO332x1, to which that tool gives 76.1 ps where the sign-off's
timer gives 69.1, so the group's worst setup reads 6.7 ps below the flat figure (500.8 against 507.6
ps), beyond the check's 3 ps, and 2.4 ps below at FF. The model errs on the safe side there. ``make
check-handoff`` holds every group to between 3 ps below and 1 ps above the flat figure and fails on a
missing arc, so on release 3.1 it fails on the AXI inputs' setup at SS, a miss that the README lists.
It does not compare the scan ports in shift mode, which no model holds, nor the typical
corner, which has no model.

The models already carry the block's 5% on-chip variation, early and late, on cells and nets, and
10% on the macros, whose timing views are typical only. The lane must not derate the block's arcs
again.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` with ``scan_en`` high, at 100 MHz in
the shift mode (``nle_shift_*.sdc``), where the scan ports have budgets of 4.0 ns each way. ASAP7's
scan flops have only an inverting output, so a chain may invert: the chain table (scan_chains.csv)
gives each chain's registers in shift order. In release 3.1 the chains hold 519 or 520 flops (8,307
in all), among them the spare flops of the islands near it (74 in all, named ``spare_*``), which shift
like any other. ``scan_en`` must be low in functional operation, and the functional timing models
assume it.

From release 3.0, ``scan_en`` also opens every clock gate, so every register shifts. After a scan test
the gated registers of the coefficient bank keep what the chains left in them until their operands
change, where release 2.1 reloaded them within three cycles. The chains also leave every
configuration register and the AXI slave's state arbitrary, and only a configuration reset clears
those, so both resets (``rst_n`` and ``cfg_rst_n`` low) must follow every scan test before functional
traffic.

Releases
--------

Release 1.1 adds two read-only registers to release 1.0, SWEEP_ERROR (0x018) and SWEEP_UPDATES
(0x01C), the sum of squared errors and the count of the symbols that updated in the last sweep (the
interface notes give both). Nothing else changes at the ports, in the pins, the outline, the supply
or the port budgets, so a lane built for 1.0 takes 1.1 in its place.

Firmware tells the releases apart by one read of 0x01C: release 1.0 answers SLVERR there, release 1.1
answers OKAY with the update count of the last sweep (zero before the first). Writes to both addresses
are ignored with OKAY in 1.1.

The hand-off views of 1.1 come from its ECO layout, whose port timing the README gives. At SS the FFE
inputs and FEC outputs keep their 1.0 slack within 1.4 ps, the AXI inputs within 2.4 ps, and the AXI
outputs lose 17.5 ps (532.1 ps left). The scan chains are longer by four or five flops each,
with the new flops at each chain's start, so the chain table must be taken from the 1.1 views.

Release 2.0 is a new base layout of release 1.1's function and a drop-in replacement for it. The
register map, the port budgets, the pins (names, shapes, layers and places), the pin order, the
outline and the keep-out are those of 1.1; the drop-in check holds the 2.0 abstract to the pin table
written from the 1.1 abstract (pins/release_1_1_pins.csv). Firmware sees no difference between 1.1
and 2.0. What changes for the lane:

- The clock tree is built anew. The mean insertion delay to the registers, from the whole sign-off
  of each release:

  =========  ===============  ===============  ===================  ===================
  corner     ``clk``, 1.1     ``clk``, 2.0     ``cfg_clk``, 1.1     ``cfg_clk``, 2.0
  =========  ===============  ===============  ===================  ===================
  SS         201.6 ps         212.7 ps         200.2 ps             213.3 ps
  TT         147.8 ps         155.4 ps         144.8 ps             155.6 ps
  FF         117.6 ps         123.3 ps         113.9 ps             123.3 ps
  =========  ===============  ===============  ===================  ===================

  The delay grew by up to 11.1 ps on ``clk`` and 13.1 ps on ``cfg_clk`` at SS, beyond the 10 ps that
  the specification aims at, because the tree gained one level for the spare flops. A lane that
  balances its own tree to the block's must take the 2.0 figures, which the SDC headers and the
  model arrivals below give.
- The scan chains are stitched anew and hold the spare flops, so the chain table must be taken from
  the 2.0 views.
- The block holds 629 spare cells in 37 islands (specification, section Release 2.0) for metal-only
  fixes.

Release 2.1 is a metal-only fix of 2.0 on its spare cells (specification, section Release 2.1).
Every base layer, the clock tree, the scan chains, the power grid, the pins and the outline are 2.0's.
Firmware sees two changes:

- CTRL.SWEEP while a sweep is busy or pending answers SLVERR and changes nothing. Release 2.0 answered
  OKAY and dropped the command, so firmware that waited for SWEEP_DONE could take the running sweep's
  SWEEP_ERROR and SWEEP_UPDATES for its own. Firmware that treats every SLVERR as a fault will now see
  one here, and a command refused this way can be written again once SWEEP_BUSY and SWEEP_PENDING
  are clear.
- REVISION (0x0FC) reads ``0x0000_0201``, major 2 and minor 1, and ignores writes with OKAY. Earlier
  releases answer SLVERR there. The interface notes (section Register map) give the reads that tell
  every release apart.

For the lane, nothing else changes. The insertion delays are 2.0's at every corner (table above), and
the 2.1 clock report gives the same mean arrivals as 2.0's own report to its 0.1 ps step: 210.5 ps
(``clk``) and 212.1 ps (``cfg_clk``) at SS, 153.6 and 154.6 ps at TT, 121.9 and 122.5 ps at FF
(``make eco-clock-report``). A routing blockage moves
2.0's wires out of the corner that 1.1's abstract leaves clear beside the keep-out, from (148.446,
83.291) um, so that the 2.1 hand-off abstract matches release 1.1's pin table and a module floorplan
built for 1.1 takes 2.1 unchanged. The drop-in check passes on the 2.1 placed and hand-off abstracts (``make dropin dropin-final``).

Release 3.0 is the block's third base layout, of release 2.1's function, made for less power
(specification, section Release 3.0). The register map, the port budgets, the pins (names, shapes,
layers and places), the pin order, the outline and the keep-out are 2.1's: the drop-in check holds
the 3.0 placed and hand-off abstracts to the pin tables of releases 1.1 and 2.1
(pins/release_1_1_pins.csv, pins/release_2_1_pins.csv), including the corner beside the keep-out
that 1.1's abstract leaves clear. A module floorplan built for 1.1 or 2.1 takes 3.0 unchanged. What
changes for the lane:

- REVISION (0x0FC) reads ``0x0000_0300``, major 3 and minor 0. Firmware sees no other difference
  from 2.1.
- Power falls from 46.9 to 43.3 mW at TT on the bench's workload. The coefficient bank's operand,
  product and copy registers and the snapshot's row write register now sit behind 64 clock gates
  (specification, section Release 3.0, subsection Clock gating).
- Every base layer is new: cells, clock tree, scan chains, spare cells and routing. The chain table
  must be taken from the 3.0 views.
- The clock tree is built anew, and the mean insertion delay to the registers, from the whole
  sign-off of each release, is:

  =========  ===========  ===========  ===========  ===========  ===========  ===========
  corner     ``clk``      ``clk``      ``clk``      ``cfg_clk``  ``cfg_clk``  ``cfg_clk``
             1.1          2.0, 2.1     3.0          1.1          2.0, 2.1     3.0
  =========  ===========  ===========  ===========  ===========  ===========  ===========
  SS         201.6 ps     212.7 ps     201.1 ps     200.2 ps     213.3 ps     202.8 ps
  TT         147.8 ps     155.4 ps     148.7 ps     144.8 ps     155.6 ps     148.4 ps
  FF         117.6 ps     123.3 ps     119.3 ps     113.9 ps     123.3 ps     117.9 ps
  =========  ===========  ===========  ===========  ===========  ===========  ===========

  At SS the delay is 11.6 ps (``clk``) and 10.5 ps (``cfg_clk``) below 2.1's, beyond the 10 ps that
  the specification aims at, and within 4 ps of 1.1's at every corner. A lane whose tree was balanced
  to 2.1's arrivals sees the block's registers clocked that much earlier: it should take the 3.0
  figures, which the SDC headers and the model arrivals above give.
- A later release can change the REVISION number in metal alone: each of its 16 bits has a pair of
  tie cells, TIEHIx1 and TIELOx1, placed beside its read data register, and the bit reads the cell
  that its net reaches (specification, section Release 3.0). A fix moves a bit net from one cell of
  its pair to the other in the metal and via layers, with no cell added or moved.

Release 3.1 is the block's fourth base layout, of release 3.0's function with the configuration reset
mended at the AXI port (specification, section Release 3.1). Register map, port budgets, pins, pin
order, outline and keep-out are 3.0's, and the drop-in check holds the 3.1 placed and hand-off
abstracts to the pin tables of releases 1.1 and 2.1. What changes for the lane:

- While ``cfg_rst_n`` is low the AXI port makes no handshake and gives no response: ``awready``,
  ``wready``, ``arready``, ``bvalid`` and ``rvalid`` fall with the pin. A write whose address and data
  were both taken before the fall still takes effect, with no response, so a TABLEn or WEIGHTk value
  written so may stand after the reset. In 3.0 the port closed two ``cfg_clk`` edges later, and a
  response could be given while ``cfg_rst_n`` was low.
- REVISION (0x0FC) reads ``0x0000_0301``, major 3 and minor 1.
- Every base layer is new. The chain table and the timing models must be taken from the 3.1 views.
- The mean insertion delay to the registers, from the whole sign-off of each release:

  =========  ===========  ===========  ===========  ===========
  corner     ``clk``      ``clk``      ``cfg_clk``  ``cfg_clk``
             3.0          3.1          3.0          3.1
  =========  ===========  ===========  ===========  ===========
  SS         201.1 ps     208.4 ps     202.8 ps     210.8 ps
  TT         148.7 ps     152.8 ps     148.4 ps     152.6 ps
  FF         119.3 ps     121.4 ps     117.9 ps     120.1 ps
  =========  ===========  ===========  ===========  ===========

  At SS the delay is 7.3 ps (``clk``) and 8.0 ps (``cfg_clk``) above 3.0's, within the 10 ps that the
  specification aims at, and 4.3 and 2.5 ps below 2.1's.

Spare cells
-----------

Release 3.1 places 666 spare cells in 37 islands of 18, each island with both clocks' flops and,
since 3.0, a TIEHIx1 beside the TIELOx1 (specification, section Spare cells). None is used. The spare
table (doc/spare_cells.csv, written by ``make spare-table`` with the spare table script,
scripts/spare_table.py, from the 3.1 final layout, the same table as 3.0's) gives every spare with its
kind, clock, island and place. A later metal-only fix starts from the spares of the islands within reach of the logic that it
changes.

Release 2.1's patch used 21 of 2.0's 629 spares; its use table (doc/spare_use.csv, written by ``make
spare-use`` from the 2.1 layout) stays as that release's record:

.. csv-table:: Spare gates of release 2.1 by island, generated from the 2.1 layout
   :file: spare_use.csv
   :header-rows: 2

Hand-off views
--------------

``make handoff`` writes these into build/handoff/ from the final database, and ``make check-handoff`` reads them back: the pins against the RTL's ports,
their edges and the FFE pin order, the keep-out in the abstract, the SDC against the sign-off's slack
and the models against flat timing.

==========================  ===============================================================
file                        contents
==========================  ===============================================================
nle.gds                     layout, with the macros as empty cells of their names
nle.lef                     abstract: pins on their edges, supply pins on M9, keep-out free below M8
nle.v                       netlist of the final layout
nle.spef                    parasitics of every net (ASAP7 has one set of RC rules)
nle_ss.lib, nle_ff.lib      timing models of the functional mode
nle_func_*.sdc              functional constraints, one file for each of SS, TT and FF
nle_shift_*.sdc             shift constraints, one file for each of SS, TT and FF
pins/ffe_pin_order.csv      the FFE pin order of the west edge
scan_chains.csv             scan chains in shift order
scripts/cell_list.py        the script that builds the approved cell list
==========================  ===============================================================

The GDS holds the standard cells' layouts. The macros are black boxes in it, and their layouts must
come from the lane's own macro library when the lane's GDS is merged.

What rests on estimates
-----------------------

- The snapshot macros have typical timing and power views only. Their timing is derated by 10% at
  every corner, and their power and the IR figure use the typical view at TT.
- The sign-off's DRC deck ran on a sample of the layout's windows, not on the whole block (the
  release's run record gives the count), and markers in rules that the stock blocks break too are
  reported but not judged.
- The power figure comes from one workload of the bench (an adaptation sweep with traffic), not from
  a lane's traffic.
