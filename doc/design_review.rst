Design review
=============

The plan was reviewed against the requirements before design work began, in three parts: ordinary
operation; limits, errors and mode changes; and the budgets. The plan's release 1.1 section, the
error monitor made as an ECO, was reviewed the same way against the released specification, RTL,
flow and sign-off configuration; its rows are R18 to R22. Each row gives the failing case that
was shown, its severity, the fix now in the specification, and the test or run that covers it. Bench
runs are named by their plusargs (``test=...``) as sign-off names them; flow runs are recorded in
runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``K = 9``, all weights zero and symbols 8 and 9 usable, the textbook equations make
       ``e(9)`` use the weights after update 8, but the pipelined engine forms ``y(9)`` seven cycles
       before update 8 reaches any lookup, so a model written from the equations diverges in the
       first sweep.
     - serious
     - The engine is a delayed LMS. The specification states which updates each term sees (``y``
       and ``e`` up to ``m-8``, ``S`` two behind, ``L`` one behind), the model follows the same
       schedule, and the step-size bound is derived at ``D = 7``.
     - ``test=adapt`` against the model's trajectory, coefficient by coefficient, with
       ``FIGURE update_latency_cycles``; ``test=adapt_max_step`` at the largest stable step
       (run record "Step sizes of the LMS engine"). The sign-off's faults check plants a weight
       gradient that reads the region history one step early
       (tests/faults/r1_gradient_region_early.patch) and needs ``test=adapt`` to fail; caught in
       the whole sign-off of release 1.0 (run record "Release 1.0").
   * - R2
     - Symbols on ``ffe_*`` in cycle 0 passed seven register ranks and appeared in cycle 7, over
       the bound of 6.
     - serious
     - Six ranks; the decision is formed on the way east and captured with the soft value in the
       output registers.
     - ``FIGURE latency_cycles`` from every run that carries data, against the goals
       ``bench_max_latency_cycles`` at most 6 with no spread. Measured 6 in every run, spread 0,
       in the whole sign-off of commit 528d667 (run record "First whole sign-off").
   * - R3
     - ``rst_n`` falls while a weight write is pending; the core logic was reset before the AXI
       ready registers fell, so the write was accepted into logic in reset and its response could
       be lost. Gating ready by the core reset directly missed the 1,030 ps output budget by
       117 ps.
     - serious
     - The synchronized core reset closes the AXI port four core cycles before it reaches the core
       logic and opens it four cycles after the core logic is released.
     - ``test=core_reset``: accesses pending in every phase, nothing accepted while closed, and an
       access in the first open cycle. The sign-off's faults check plants a core logic reset two
       cycles early (tests/faults/r3_early_core_reset.patch) and needs ``test=core_reset`` to fail;
       caught in the whole sign-off of release 1.0
       (run record "Release 1.0").
   * - R4
     - The gate at the root samples its enable about 40 ps after the clock pin, while the
       ``cfg_clk_en`` budget counts from the mean arrival of about 300 ps, so the slack was
       ``384 - 1.05 x latency`` ps, negative above 365 ps of insertion delay.
     - serious
     - A port register at the south edge samples ``cfg_clk_en`` and drives the gate's enable,
       and the clock generator leads the fabric's edge by one cycle.
     - Timing of the enable path at the slow corner on the routed layout of commit 528d667:
       ``cfg_clk_en`` to its port register has 269.5 ps of setup slack and the register to the
       gate's enable 378.8 ps (OpenROAD on the final DEF with the flow's SPEF); sign-off's slack
       check passes in every mode and corner. ``test=axi`` checks the AXI phase against
       ``cfg_clk_en``.
   * - R5
     - Thresholds at -1, +1 and +3 slice a +1 symbol at +0.9 as 1, and after every configuration
       reset the decision-directed error pulled the wrong way; the error's target levels had no
       register.
     - minor
     - Threshold defaults at the midpoints, and LEVEL0 to LEVEL3 at the nominal levels.
     - ``test=cfg_reset`` checks decisions on noisy symbols after the reset.
   * - R6
     - Only a capture wrote the macros and it computes parity itself, so the skip-and-count
       logic could not be reached from the ports.
     - minor
     - The WINDOW registers are writable in masked 32-bit words while no capture or sweep runs.
     - ``test=adapt_parity`` plants sample and estimate parity errors and checks the skipped
       updates and the counts.
   * - R7
     - A symbol with a flipped sample bit was skipped, but its region still fed the lookups of
       the next ``K-1`` updates.
     - minor
     - A sample parity error skips the updates of ``m`` to ``m+K-1``; an estimate parity error
       skips ``m`` alone.
     - ``test=adapt_parity``.
   * - R8
     - With ``ffe_valid`` low once every 100 cycles, the restart rule never let a capture end, and
       a waiting sweep never started.
     - minor
     - A capture stores the next 128 valid cycles and marks a row that follows a gap; the engine
       refills its history after a marked row.
     - ``test=snapshot`` (capture with gaps); ``test=adapt`` (a marked row in the case).
   * - R9
     - After a reset and a weight write, symbol 0's tap-1 term used the region of a symbol never
       loaded, so gate simulation from random starts disagreed.
     - minor
     - A core reset clears the history to region 0, and the history moves only on valid cycles.
     - ``test=core_reset``; gate simulation from random starts in sign-off.
   * - R10
     - The list removes the HB delay cells, the macro inputs need 50 ps of hold and scan needs
       hold repair, so 6,000 buffers was about 2,000 short.
     - minor
     - 8,000 buffers budgeted, and ``NUM_TAPS`` set from a trial through placement and hold
       repair.
     - Cell counts at the first placement and route (run record "First route at NUM_TAPS = 9"): 51,650 routed cells
       at nine taps, of them 4,944 buffers, 2,216 of which fix hold; eight taps routed with
       47,008, so ``NUM_TAPS`` stays at 9.
   * - R11
     - FILLERxp5 matches the fractional-drive rule, but physical-only cells stay allowed.
     - minor
     - The rule applies to logic cells only.
     - The cell-list check on the routed database with fill: no cell off the list among 51,650
       standard cells and 64,981 physical-only cells, FILLERxp5 among them (``make own-checks``,
       commit 528d667).
   * - R12
     - Free-running macro clocks cost 1.345 pJ on each edge of both clocks, 7.2 mW a macro with
       the 1.5 mW that sign-off adds; a macro without an M9 strap would drop about 16 mV of the
       21 mV allowed.
     - minor
     - The wrapper gates each macro's read and write clocks by their enables, and an M9 strap
       runs over every macro.
     - Sign-off's power and ir checks on commit 528d667: 46.2 mW on the workload, 14.6 mW of it in
       the macros with the 1.5 mW each that sign-off adds, and a static drop of 1.02% (7.1 mV).
       ``make macro-clocks`` holds every pulse of each macro's write and read clocks to the edges
       at which the specification writes or reads that macro, in all nine bench runs, and
       ``make macro-clocks-fault`` sees them fail on a held-on write clock. The sign-off's bench
       may look only at the ports, so its mutants check still counts that case as a survivor.
   * - R13
     - The kit's model of the macro is single-port and ORs each write into the old word, so a
       second capture stored old OR new.
     - minor
     - The project's own 1R1W model with the LEF's pins.
     - ``test=snapshot`` (two captures over the same rows).
   * - R14
     - Utilization had two bases, the plan's without the keep-out and sign-off's with it and the
       taps, about 1.6 points apart.
     - minor
     - The specification defines the figure once, and the floorplan check reports it.
     - The floorplan check in CI.

Second review
-------------

A second review read the plan against the requirements for cases where requests meet a reset or
each other. Three of its cases held for the plan as written. The first two were already settled by
the specification and are now covered by directed tests; the third changed the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - With ``arready`` from a cfg_clk register and the core logic reset four core cycles after
       the reset reaches the slave, a window read taken on the last open edge loses the read port
       to the engine and would read the macros after the core logic is reset, so ``rvalid`` never
       comes. A write with only its address taken cannot finish while ``wready`` is low.
     - serious
     - None needed. The specification resets the core logic at ``E+8`` while the last handshake
       falls on ``E+3`` or ``E+4``, so every access taken reaches the core first. The window read's
       data register and arbitration have no reset, and only a configuration reset clears the
       slave, so a half-taken write completes once the port opens.
     - ``test=core_reset``: four resets, two in each phase of cfg_clk, with a window read that meets
       the engine, a full write and a coefficient read and write on the last open edge (8 of 8
       alignments reached), and a write whose data follows the reset. The sign-off's faults check
       plants a reset on the window read's registers (tests/faults/r15_window_read_reset.patch) and
       needs ``test=core_reset`` to fail; caught in the whole sign-off of release 1.0
       (run record "Release 1.0").
   * - R16
     - A capture started during a sweep is undefined. The capture writes a row a cycle and the sweep
       reads one in 25, so the sweep would mix rows of two captures, with correct parity and no
       error reported.
     - minor
     - None needed in the design. CTRL.CAPTURE while a sweep is busy or pending answers SLVERR and
       changes nothing; with both commands in one write and nothing busy the capture runs first.
       The specification's Capture section now says so beside the interface notes.
     - ``test=axi``: CTRL 0x1 and 0x3 refused while a sweep is pending and while it is busy, rows
       that the sweep has yet to read read back unchanged, and the coefficients checked at the
       sweep's end. The sign-off's faults check plants a write decision that accepts the capture
       (tests/faults/r16_capture_during_sweep.patch) and needs ``test=axi`` to fail; caught in the
       whole sign-off of release 1.0 (run record "Release 1.0").
   * - R17
     - A configuration reset during a sweep returns the thresholds, levels and steps to their
       defaults while the engine goes on, so the rest of the sweep retrains the live coefficients
       with the wrong settings.
     - serious
     - The engine stops at the core edge before the registers change. Updates written up to that
       edge stand, later ones are dropped, a pending sweep is dropped and a capture goes on. The
       model's sweep takes the stop edge.
     - ``test=cfg_reset``: a stop placed at a chosen symbol, with coefficients, STATUS, PARITY and
       outputs checked against the bench's reference; a pending sweep dropped while its capture
       completes; a later sweep at the default settings; the stop one edge before, at and one edge
       after a pending sweep's start edge ``S = L+4``. The design before the fix failed it. The
       sign-off's faults check plants an engine that ignores the stop
       (tests/faults/r17_engine_ignores_stop.patch) and needs ``test=cfg_reset`` to fail; caught in
       the whole sign-off of release 1.0 (run record "Release 1.0"). Model tests of the stop edge
       and of a stop at the start edge.
   * - R18
     - About 80 new flops beside the engine join the chains that pass there, so the 16 chains no
       longer lie within one flop of each other and the floorplan check fails; the worst FF hold
       path of 1.0 is already a shift path in the engine.
     - serious
     - The 78 new flops are shared among the 16 chains, four to six each, so that every chain holds
       513 or 514 flops. Each chain takes a group of neighbouring new flops at its start, fed from
       ``scan_in``, and a buffer beside the group drives the chain's first 1.0 flop, so the long scan
       wires hang on buffers and not on functional outputs. The chain table follows, and hold on the
       new scan nets is repaired in shift mode at FF.
     - The floorplan check on the ECO layout (16 chains of 513 to 514 flops, all stitched in the
       listed order); the scan shift run on the ECO's routed netlist (16,448 bits, none wrong); shift
       mode hold at FF in the whole sign-off of release 1.1 (+3.0 ps at FF, run record "Release 1.1").
   * - R19
     - Taking the read multiplexer's cone rebuilds the whole read path: it reaches about 400
       register bits, so the patch would remove 1.0's multiplexer with its repair and hold buffers
       and put new gates on ``clk`` to ``cfg_clk`` paths beside the worst endpoint.
     - serious
     - 1.0's multiplexer stays and gives zero at 0x018 and 0x01C. One gate a bit ORs the two words
       in at the read data registers' inputs under a decode of those addresses, and the two response
       registers load zero there; only that decode changes.
     - The ECO report's cell counts: 82 cells added and none removed in the AXI slave, none
       removed anywhere. The 1.1 bench reads every register after the change (``test=axi``) and both
       new registers after every sweep. The patched netlist is proved equal to the 1.1 synthesis.
   * - R20
     - Equivalence against a fresh synthesis can fail on unchanged logic: outside the patch the
       final netlist keeps 1.0's gates, a fresh synthesis restructures them, and the product
       multipliers were proved only over random cycles in 1.0.
     - serious
     - The patched 1.0 synthesized netlist is proved against the fresh 1.1 synthesis before layout
       work; if points stay undecided, the sign-off's reference is the patched netlist.
     - ``make eco-equiv``: equal register by register from the first frame, nothing undecided,
       7 s, so the sign-off's reference netlist is the fresh 1.1 synthesis. equiv and rtl pass in the
       whole sign-off of release 1.1 (run record "Release 1.1"); ``make eco-equiv-fault`` shows the
       comparison failing on a read-path OR turned into an AND.
   * - R21
     - The router reroutes neighbours and clock trunks whatever their wire type, and an ECO route
       can stop on pins of untouched nets, so nets on the setup-critical paths and the trunks could
       move while the frozen clock-tree check compares only cells, places and sinks.
     - serious
     - Every net that the patch leaves alone is held as special wiring in a session read from the
       DEF while the changed nets route, then given back its own wire. A held net is rerouted only
       where its wires lie over a new cell's pin or meet a design rule marker, and each such net is
       named. Timing is judged on the sign-off's extraction at SS and FF in both modes.
     - The ECO's wiring check (every held net's wiring equal to 1.0's: 56,957 nets; 547 held nets
       named and rerouted over new pins, none at a marker) and its report of every net's wiring and every clock sink's arrival
       against 1.0 (every sink of 1.0 later by at most 9.7 ps at SS, most on leaves that took
       new registers; the 78 new sinks listed); slack and clocks in the whole sign-off of release 1.1.
       ``make eco-wiring-fault`` shows the check failing on a held net moved by one track.
   * - R22
     - The DRC deck checks 40 of the die's 198 windows, drawn by seed, so a pass most likely never
       looked at the windows that the ECO changed.
     - moderate
     - Further seeds are drawn until every window with an added or removed cell, new fill or a
       rerouted net has been checked, or ten draws have run; the windows left unchecked are listed.
     - Seeds 1 to 10 besides the whole sign-off's own draw (run record "Release 1.1"): 107 of the 133 windows that the ECO touched were
       checked, all without a marker in a judged rule; the 26 left unchecked after ten draws are
       listed there.

Release 2.0
-----------

The plan's section on release 2.0 was read against the released specification, flow, checks and
sign-off configuration, in three passes: ordinary operation, limits and mode changes, and budgets.
Its smaller points were folded into the plan's text. The make targets that R18 to R22 name stand at
release 1.1's commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - The flow's timer cannot steer the margin goals. It gives some cells longer delays than the
       sign-off's (AO32x1 A2 to Y: 65.1 against 54.4 ps at SS), it read up to about 100 ps away from
       the sign-off on the ECO's layouts, and nets that a repair adds are missing from a parasitics
       file read before it, so a +8 ps hold goal is met or missed by chance.
     - serious
     - After routing, and after each repair round, the layout is written, extracted as the
       sign-off extracts it and timed in plain timing sessions in both modes at SS, TT and FF; only
       a miss of the goals there starts another round. The goals are judged by the sign-off alone.
     - The repair-loop table (reports/10_repair_slack.rpt) against the whole sign-off's slack, in the
       run record "Release 2.0": without spare cells the flow read +52.4 ps setup and +11.4 ps hold
       and the sign-off +52.4 and +11.3; the release's own pair is given there.
   * - R24
     - A metal-only trial judged by the frozen check alone passes whatever its routing, hold and
       function: a spare output under held wires stays open, a short new path misses hold at FF, and
       a spare flop wired as Q inverts its bit, and none of these changes a cell, a place or a sink.
     - moderate
     - The trial is dropped from 2.0. Release 2.1 is the metal-only ECO with its own sign-off
       configuration. 2.0 reports how many spare pins the route covers, and the plan states that the
       spare flop has QN only.
     - The spare check's count of covered spare pins on the routed layout, in the run record "Release
       2.0"; the whole sign-off of release 2.1, a later job.
   * - R25
     - Spare flops of one clock per region strand the likeliest fixes: the configuration logic and
       the engine share a centroid, so ``cfg_clk`` flops there leave an engine fix without a ``clk``
       flop in reach, and moving a spare's clock pin to another leaf changes the tree's sinks.
     - moderate
     - Every island holds one ``clk`` and one ``cfg_clk`` scan flop, both tree sinks from the
       start; the spare table gives each flop's clock.
     - The spare check on the placed layout in CI and on the routed one: a flop on ``clk`` and one on
       ``cfg_clk`` in every island, each traced to the clock pin or through the configuration gate
       and placed in the chains. Its fault case one_clock.def, an island with both flops on ``clk``,
       fails it (``make spares-fault``).
   * - R26
     - The plan's starting utilization of 54.5% fails the floorplan check, which holds the figure
       to 53% within half a point, on every landing. Recomputed on the core less the keep-out
       (17,652 um2): the monitor adds about 0.41 point and the spares about 0.42, so the netlist
       starts near 53.45% without spares, just under the bar.
     - serious
     - The judged figure stays the scanned netlist's without spare cells under the unchanged
       check; the figure with spares is reported beside it; a miss would stand in signoff/pending.
     - The floorplan check in CI: 53.35% without spare cells, 53.83% with them, on the 2.0 netlist.
   * - R27
     - The macro channels (16.7 um wide, 33.6 um tall) hold the macro clock gates and the macro
       inputs' hold buffers near the pins at about 105.6 um north, at least 31 um from any island
       outside them.
     - moderate
     - Each channel gets one island at mid-height; the spare check measures every standard cell's
       distance to the nearest island and fails beyond the plan's reach of 20 um.
     - The spare check's reach in CI (worst standard cell 17.6 um from its island, against 20 um). Its
       fault case out_of_reach.def takes the first channel's island away and fails it
       (``make spares-fault``).

Release 2.1
-----------

The plan's section on release 2.1 was read against the 2.0 interface notes, specification, register
RTL, spare table, ECO route scripts, run records and sign-off configuration, in three passes: ordinary
operation, limits and mode changes, and budgets. The new behaviour held against every row of the
requests table, the sweep's end edge, both resets, ``wstrb[0]`` low and scan shift. Two smaller points
were folded into the plan's text: the fault patches on the write error's lines (R16 and the error
monitor's write answer) are rebased onto the patched copy, and the drop-in's wires lie in a window
that 2.0's draws checked. The rows name the runs of release 2.1, whose run record is "Release 2.1";
the files and make targets that they name stand at 2.1's release commit ca6fb29.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R28
     - Only four registers change their next state (``bresp[1]``, the read error, read data bits 0
       and 9), but a fresh synthesis shares no gate names with the routed 2.0 netlist, so its
       difference from 2.0 is those registers' whole fan-in cones: the write and read decodes and two
       read multiplexer bits of about 30 sources each, far beyond one gate of each kind in an
       island.
     - serious
     - The patch is written by hand at those four D inputs, from nets that 2.0 already has and in
       the spare kinds only, and listed by kind and island before binding. The patched 2.0 netlist
       is proved against the 2.1 synthesis before routing, any difference from the SV-276 reads is
       named, and the sign-off's netlist is the patched 2.0 netlist.
     - ``make eco-equiv`` before routing: equivalent by behaviour and register by register, with no
       difference outside the four registers, the SV-276 reads included. equiv and rtl in the whole
       sign-off of release 2.1. The directed cases of eco/tb.patch: CTRL.SWEEP refused while a
       sweep is busy, while one is pending and when decided at ``S+3208``, and accepted at
       ``S+3209``; pending with OKAY while only a capture is busy; ``wstrb[0]`` low; CAPTURE and
       SWEEP together while a sweep is busy; each after a core reset and after a configuration
       reset (``test=sweep_refusal``). The sign-off's faults check plants the refused sweep answered
       OKAY again, and a refusal that ignores a pending sweep, and needs ``test=sweep_refusal`` to
       fail.
   * - R29
     - The ``s_axi_rdata`` registers lie on the south edge (near x 46 um in the 2.0 layout), where
       only islands i02 and i03 are within reach, with one gate of each kind. Eight gates for the minor field and their
       merges need 17 or more, and every island has a single TIELOx1, so a constant one needs an
       inverter.
     - moderate
     - Only bits 0 and 9 read one (``0x0000_0201``), merged from one shared decode of 0x0FC in
       about five gates. A constant one comes from a spare inverter on a tie-low net, and a later
       number is a metal patch of its own.
     - The patch's gate list by kind and island, bound by scripts/eco_bind.py, whose binding check
       fails on a gate bound to a non-spare instance, a wrong kind or a spare already used
       (``make eco-binding-fault``): 21 gates in 9 islands, the read decode in five. The bench's
       REVISION read, write then read and unaligned 0x0FD (eco/tb.patch, ``test=revision``), after
       each reset. The faults check plants REVISION answering SLVERR and a wrong REVISION bit, each
       failing ``test=revision``.
   * - R30
     - 477 of the 518 unused spare outputs lie under other nets' M2 wires. Skipping covered pins
       leaves about 41 outputs and hops far beyond reach, while using them moves held nets that the
       held-wire route finds only as router markers over several rounds, so a bound written before
       the route fails.
     - serious
     - Spares are bound by kind and distance, since none is closed. The held nets over each bound
       spare's pins are named before the route, released as for a new cell and written into the
       bound (build/eco/bound.txt), with the patched nets and the drop-in's nets.
     - The ``nets_rerouted`` goal of the 2.1 sign-off against the bound of 62 nets (6 released
       over bound spares), and the wiring comparison of every held net with 2.0 (scripts/eco_wiring.py) in the
       run record "Release 2.1".
   * - R31
     - The plan read one path's slack, but the patch reaches others. ``write_error`` also feeds
       ``write_accept``, which loads every configuration register, and the window write that reaches
       every macro's write enable. The REVISION merge lies on core-to-configuration reads of one core
       period, and a tapped net is rerouted whole, to every load. With no cell added or resized, a
       miss can only be mended by another binding.
     - serious
     - ``write_error``, ``write_accept`` and the window write stay as drawn, since the refused sweep
       loads nothing that ``write_accept`` gates. Before binding, the 2.0 slack at SS of every
       endpoint fed by a net that the patch drives or reroutes is read against the +20 ps goal.
     - ``make eco-endpoints``, the pre-binding slack list in the run record: 965 endpoints, worst
       +46.2 ps. The whole sign-off's slack at SS, TT and FF in both modes, with the goals of setup
       at least +20 ps and hold at least +8 ps: +52.9 ps and +12.3 ps (run record "Release 2.1").
   * - R32
     - The 2.0 release run was a clean clone of b8067a4, but release 2.0 is 9db7abd, whose final DEF
       differs in the VSS strap ends and pin shapes. The 2.1 tree cannot match that run's checksum,
       and matching it would bring back the drop-in miss.
     - serious
     - 9db7abd's final DEF is rebuilt from a clean clone (``make eco-reference``), its SHA-256 is
       recorded in eco/release_2_0.sha256, and every 2.1 build holds its rebuilt start to it.
     - ``make eco-start`` in every 2.1 build, and ``make eco-start-fault``, which must see the check
       refuse a start DEF with the first point of one M2 wire moved. The recorded hash: ``45a4d7db...``, from
       ``make eco-reference`` in a clean clone of 9db7abd.

Release 3.0
-----------

The plan's section on release 3.0 was read against the 2.1 sign-off's per-instance power and
activity, the synthesis's register table, the RTL, the abstract and drop-in scripts and the sign-off's
help, looking at ordinary operation, limits, resets and mode changes, and the power and timing
budgets. The rows name the runs that cover each finding, all made on the release 3.0 layout and its
RTL (commit 4a03716) or on the trials before it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R33
     - The planned gating trials miss the largest idle group. The bank's 432 product registers and
       their four copies (2,160 flops) are almost pure clock load, their bits toggling about 0.018
       times a cycle, and with ``weights_in_use`` and ``entries_in_use`` they carry about 2.95 mW of
       flop clock power. None has a load enable, so synthesis infers no gate there, and the update
       and refresh enables are high through nearly every sweep cycle, so a gate on them saves about
       0.35 mW.
     - serious
     - The measurement gives each group's data toggle rate beside its load duty, and the clock
       figure of a flop on each clock. A trial gates each tap's operand, product and copy registers
       on a registered enable that is high only after that tap's operand in use changed, with the
       update latency kept at 10 cycles.
     - The power measurement of release 2.1 (run record "Power of release 2.1"). The sign-off's
       power check on trial T2, the per-tap gates of commit c6b0e41 routed: 44.24 mW at TT against
       T0's 46.64 mW without them, its gated groups saving 2.77 mW of the 2.99 mW bound; and on the
       release 3.0 layout, which adds the row write gates: 43.275 mW in the whole sign-off (run
       record "Power of release 3.0").
   * - R34
     - A routing blockage one spacing inside 1.1's clear corner starts at about (148.47, 83.31) um,
       outside the keep-out box. The abstract step drops only obstructions inside the keep-out, so it
       would write the blockage into the placed and hand-off abstracts as an M1 to M7 obstruction,
       and the drop-in check fails on it.
     - moderate
     - The blockage stays in the routing database, and the abstracts are written from the block's
       shapes without it, as 2.1 removed its blockage before writing.
     - ``make dropin`` and ``make dropin-final`` on the placed and hand-off abstracts of the
       release 3.0 layout, against the pin tables of 1.1 and 2.1, in the release run (run record
       "Release 3.0"); first on a trial layout (run record "Clear corner and tie-high spares in the
       release 3.0 layout"); the floorplan check and its M6 fault for the blockages.
   * - R35
     - Every reset inside the block is synchronous and wins over the load. A gate on a group's load
       enable alone stays shut through a reset: with the sample thresholds gated by their write
       decode, a configuration reset, during which nothing is written, leaves -60 in place of the
       default -64, and a core reset with no sweep leaves the old products, so ``fec_soft`` is not the
       saturated estimate.
     - serious
     - A gate's enable is its group's load enable or its own domain's synchronous reset (the core
       reset for core groups, the configuration reset for configuration groups), and the
       specification states each gated group with its enable.
     - ``test=core_reset`` and ``test=cfg_reset`` of the held bench in the sign-off's bench check,
       at RTL and at gate level (gatesim), and ``make xcheck`` (33,087 checks), all passing on the
       gated RTL of commit a02493c, the release 3.0 RTL, in its whole sign-off (run record "Release
       3.0"). ``make gate-clocks`` holds every gate's pulses to its enable, the reset term included.
   * - R36
     - With ``cfg_rst_n`` falling just after cfg_clk edge ``G``, a write taken at ``G`` raised
       ``bvalid`` at ``G+1`` with OKAY, and a read response that was waiting kept ``rvalid`` high to
       ``G+2``, both while ``cfg_rst_n`` was low, because the slave ran on until the synchronized
       reset cleared it at ``G+3``. AXI asks a slave in reset to drive both low, and the
       specification said that every access in flight was dropped, where the write still took
       effect. Found in release 3.0.
     - serious
     - The AXI port closes as the pin falls, through a synchronizer of its own whose stages the pin
       clears at once (release 3.1). The specification states which writes in flight still take
       effect.
     - ``test=cfg_reset_response``: eight rounds in both ``cfg_clk_en`` phases, every core cycle
       with ``cfg_rst_n`` low checked. On release 3.0's RTL (commit 96b797f) it fails 23 checks,
       with ``bvalid`` high in 12 and ``rvalid`` in 15 of the 62 such cycles, and it passes on the
       3.1 RTL. The sign-off's fault ``cfg_port_enable_high`` must fail it, and its crossings check
       takes the new synchronizer as a reset scheme, in the whole sign-off of release 3.1 (run record
       "Release 3.1").
