Integration notes
=================

These notes are for the lane integration. The block is one flat hardened level, ``nle``, with eight
snapshot macros inside. Its ports and registers are in the interface notes, and the specification
derives the numbers below.

Clocks and phase
----------------

- ``clk`` is the lane's core clock, 941 ps, a 25th of the symbol rate. It enters at the centre of the
  south edge and feeds one balanced tree inside.
- ``cfg_clk_en`` must be high in every second core cycle, one cycle ahead of the configuration
  fabric's clock edge. The block registers it at the south edge, and its configuration clock rises at
  the end of the cycle after each high cycle. The AXI port is timed on that clock, so the fabric's
  clock must rise on the same core edges.
- No other clock enters the block, and no crossing inside needs a synchronizer.

Resets
------

- ``rst_n`` and ``cfg_rst_n`` are asynchronous active-low inputs, each synchronized inside in two
  stages. Hold either low for at least three cycles of its clock.
- A core reset alone leaves the configuration registers as they were; a configuration reset alone
  leaves the datapath running. Software that changed thresholds or steps must write them again after a
  configuration reset.
- During a core reset ``fec_valid`` is low and every output is zero, and the AXI port accepts nothing.

Port timing
-----------

The budgets of the interface notes hold against the mean clock arrival at the block's registers, with a
``BUFx4_ASAP7_75t_R`` driving each input. The FFE must present its 25 symbols in its own pin order
on the west edge (pins/ffe_pin_order.csv, symbol 0 at the south end). The FEC decoder takes the results
six cycles later from the east edge.

Physical
--------

- Signals are on M1 to M7; the block's supply pins ``VDD`` and ``VSS`` are M9 straps. The lane grid
  connects on M9 and owns everything above.
- The 25 x 25 um north-east corner is kept free below M8 for the lane's process and temperature
  monitor; its own wiring may use that area from M1 to M7.
- The block's static IR-drop budget is 3% of the supply on each rail, counting 1.5 mW for each snapshot
  macro. Drop in the lane grid above the block adds to it.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` with ``scan_en`` high, at 100 MHz.
ASAP7's scan flops have only an inverting output, so a chain may invert; the chain lengths and their
inversion are in the hand-off folder.

Hand-off
--------

``make handoff`` writes the GDS, the abstract LEF, the slow and fast timing models, the netlist, the
SPEF and the SDC by mode into build/handoff/, with the pin-order file, the scan chain table and the
cell-list script. ``make check-handoff`` reads the views back and holds their pins to the RTL's ports,
their edges and the FFE pin order.

- ASAP7 has one set of RC rules, so there is one SPEF for both corners.
- The timing models (``nle_ss.lib`` at SS 0.63 V 100 C, ``nle_ff.lib`` at FF 0.77 V 0 C) cover the
  functional mode and already carry the block's 5% on-chip variation and the macros' 10%, so the lane
  must not derate the block's arcs again.
- The abstract shows the keep-out free below M8.
- The SDC files load the sign-off helper that places port budgets at the mean clock arrival; a lane
  without it must replace those lines by the mean arrival that the timing models give.
