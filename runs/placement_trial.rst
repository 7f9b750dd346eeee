Placement trial at NUM_TAPS = 9
===============================

The first full-size netlist was taken from synthesis through the floorplan, the power grid, the scan
swap and stitching, and timing-driven placement with design repair (commit f2cf9f6, ``make place``).
Timing is at the slow corner with the functional constraints, ideal clocks and estimated wires.

Counts
------

===============================  ========  ============
item                             cells     area (um2)
===============================  ========  ============
synthesized netlist              43,855    8,709.8
placed, before the clock tree    48,111    7,423.7
of these, scan flops             8,136
of these, buffers                1,229
tap cells (not counted)          2,641
===============================  ========  ============

Synthesis counts its own area with a 10% late derate and larger mapped cells; the placed figure is
the cell area of the DEF. The placed count is 1,900 under the target of 50,000 before the clock tree
and hold repair, which the plan budgets at up to 8,000 buffers with the port and repair buffers
already placed. One tap more or less moves the count by about 2,500 cells, so ``NUM_TAPS`` stays at 9;
the routed count confirms the choice (runs/runs.csv).

Worst paths
-----------

::

    worst slack max -22.4
    tns max -82.8
    u_coef_bank.entries_in_use[21] -> u_coef_bank.product_registers[414]   -22.35
    u_coef_bank.entries_in_use[21] -> u_coef_bank.product_registers[415]   -20.20
    g_path[22].u_symbol_path.partials[30] -> g_path[22].u_symbol_path.sum_soft[0]   -5.76
    u_lms_engine.history[22] -> u_lms_engine.weight_gradient_registers[179]   2.19

Cause. The five failing endpoints are the refresh multipliers of the coefficient bank. Each table
entry in use drives the multipliers of every tap, so one bit fans out to about 64 gate inputs; a
buffer with 36 loads and 40 fF takes 169 ps in the next gate. The symbol-path sum and the engine's
gradient multipliers are logic depth with short wires and pass within a few ps.

Fix. The miss is under the 5% of the period (47 ps) that the trial allows, and it sits on a net that
the repair after the clock tree buffers again with real clock arrival times. If it survives that,
the entries in use get one register copy for each third of the taps in the RTL.

Congestion: 21.6% of the routing resource is used, with no overflow; the tightest gcell is at 108%
beside the macro row's third channel, over 0.3% of the die. Utilization as the specification defines
it is 53.0% at the floorplan and 54.8% after placement and repair.

Entry copies, tried and dropped
-------------------------------

To cut the fanout, we gave each tap's multipliers its own copy of the three table entries in use
(270 more registers) and ran the same flow (``make place`` on a patched copy of commit 616d83d). The
worst slack fell to -53.3 ps and TNS to -809 ps, still on the refresh multipliers
(``entries_in_use[11] -> product_registers[19]``): synthesis mapped the multipliers differently, and
the loss is in the multiplier's depth rather than in the select net alone. The RTL keeps one set of
entries; the repair after the clock tree takes the remaining miss.
