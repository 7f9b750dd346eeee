Design review
=============

The plan was reviewed against the requirements before design work began, in three parts: ordinary
operation; limits, errors and mode changes; and the budgets. Each row gives the failing case that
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
