Lane nonlinear equalizer: specification
=======================================

The lane nonlinear equalizer (``nle``) sits in each PAM4 receive lane between the linear FFE and the
FEC decoder of a 400G LR8 module DSP. Every core cycle it takes 25 symbols from the FFE and returns 25
equalized symbols, removing the chirp-and-dispersion distortion that the FFE leaves. The correction is
the level-indexed memory polynomial of "Low-complexity nonlinear equalizer for DML-based IM/DD
systems" (section 2), with a rank-one kernel that a decision-directed LMS engine adapts from a stored
snapshot of the input.

We build it in ASAP7 on the yield-approved cell list at 1.0625 GHz (941 ps) as one flat level ``nle``.
This document is the specification of release 3.1, whose function is release 3.0's with the
configuration reset mended at the AXI port (section Resets) and a new release number. Section Release
3.1 gives the change, section Release 3.0 its plan and the measured power of 2.1, and section Release
2.1 where release 2.0 differs. The ports, the register map and what is seen at them are in the
interface notes, and the design review with its coverage in the design review notes.

Function
--------

Notation
~~~~~~~~

Symbols are numbered in the order they arrive. Within a core cycle, symbol ``j`` (0 to 24) is the
``j``-th oldest. Every value below is a two's complement integer.

=================  ======  ==========================================================
value              bits    meaning
=================  ======  ==========================================================
``x(n)``           8       FFE sample
``lin(n)``         10      FFE linear estimate, in soft-value units
``t0..t2``         8       sample thresholds
``u0..u2``         10      decision thresholds
``v0..v3``         10      target levels of the error
``d(n)``           2       region of the sample, 0 to 3
``W[k]``           20      weight accumulator, ``k = 0 .. K-1``
``w[k]``           12      weight in use, ``W[k] >>> 8`` (soft-value units)
``A[i]``           18      level-table accumulator, ``i = 0 .. 2``; 1.0 is ``2^16``
``L[i]``           10      level-table entry in use, ``A[i] >>> 8``; 1.0 is 256; ``L[3] = 256``
``P[k][i]``        12      product
``y(n)``           10      soft value
``a(n)``           2       decision, 0 to 3
``e(m)``           11      error of the engine
``S[i]``           16      weight sum of the engine
=================  ======  ==========================================================

``K`` is the number of nonlinear taps (parameter ``NUM_TAPS``, 9, legal from 7 to 11). ``>>>`` is an
arithmetic shift right (a floor division by a power of two), and ``sat_b(z)`` clamps ``z`` to the
``b``-bit two's complement range.

Equations
~~~~~~~~~

::

    d(n)     = [t0 <= x(n)] + [t1 <= x(n)] + [t2 <= x(n)]
    P[k][i]  = sat_12((w[k] * L[i]) >>> 8)          i = 0, 1, 2
    P[k][3]  = w[k]
    y(n)     = sat_10(lin(n) + sum over k = 0 .. K-1 of P[k][d(n-k)])
    a(n)     = [u0 <= y(n)] + [u1 <= y(n)] + [u2 <= y(n)]

``[c]`` is 1 when ``c`` holds. The count form is defined for any threshold values, ordered, unordered
or equal. ``P[k][3]`` needs no multiplier because ``L[3]`` is 1.0. The sum of up to eleven 12-bit
products and a 10-bit estimate fits in 16 bits (at most 22,528 plus 512), so it never wraps before the
saturation.

The region history ``d(n-k)`` for ``k > j`` comes from symbol ``25+j-k`` of the last earlier core cycle
in which ``ffe_valid`` was high. A core reset clears the history to region 0.

Engine update
~~~~~~~~~~~~~

For a snapshot symbol ``m`` that updates::

    e(m)   = y(m) - v[a(m)]
    S[i]   = sum of w[k] over the taps k with d(m-k) = i              i = 0, 1, 2
    W[k]  <- sat_20(W[k] - ((e(m) * L[d(m-k)]) >>> mu_w))              k = 0 .. K-1
    A[i]  <- sat_18(A[i] - ((e(m) * S[i]) >>> mu_l))                   i = 0, 1, 2

``mu_w`` and ``mu_l`` are the register fields MU_W and MU_L (0 to 31). ``L[3]`` is fixed to pin the
gain of the rank-one kernel, so there is no ``A[3]`` and no ``S[3]``. Which value of each operand an
update sees is set by the engine schedule below.

Defaults
~~~~~~~~

A configuration reset sets ``t = (-64, 0, 64)``, ``u = (-256, 0, 256)`` (the midpoints between the
nominal PAM4 levels) and ``v = (-384, -128, 128, 384)`` (the nominal levels). A core reset sets every
``W[k]`` to 0 and ``A = (-65536, -21760, 21760)``, so ``L = (-256, -85, 85, 256)``: the level table
starts at the PAM4 ratios -1, -1/3, 1/3 and 1, and with every weight zero ``y(n)`` is the saturated
estimate.

Datapath
--------

Pipeline
~~~~~~~~

Core cycle ``c`` runs from rising edge ``c`` of ``clk`` to edge ``c+1``. Symbols presented on ``ffe_*``
in cycle ``c`` are captured at edge ``c+1`` and appear on ``fec_*`` in cycle ``c+6``: the latency is
exactly six cycles, through six register ranks.

====  ====================================  =========================================================
rank  captured at edge                      contents
====  ====================================  =========================================================
1     ``c+1``                               input registers at the west edge: ``x``, ``lin``, valid
2     ``c+2``                               regions ``d(n)`` of the cycle, estimate, valid
3     ``c+3``                               product lookups by ``d(n-k)`` and the first carry-save levels
4     ``c+4``                               sum completed and saturated, ``y(n)``
5     ``c+5``                               transit register midway to the east edge
6     ``c+6``                               ``y(n)`` and the decision ``a(n)``, in the output registers
====  ====================================  =========================================================

The lookups of rank 3 read the products in use during cycle ``c+2``. The sample thresholds are read
while the regions are formed and the decision thresholds while the decisions are formed; a threshold
write takes effect within the window that the interface notes give.

``ffe_valid`` travels with its symbols and becomes ``fec_valid``. While ``fec_valid`` is low, every
output is zero. The region history advances only in cycles whose rank-2 valid is high, so gaps in
``ffe_valid`` are invisible to the equation.

Coefficients in use
~~~~~~~~~~~~~~~~~~~

The coefficient bank holds the accumulators ``W`` and ``A``. It multiplies the current values into
the products, registers them, and registers three broadcast copies beside the paths, so the products in
use during cycle ``t`` are those computed from the accumulators as they stood during cycle ``t-3``
(from release 3.0, clock gates hold the registers whose value would not change, section Release 3.0)::

    P_in_use(t) = P(W(t-3), A(t-3))

where ``W(t)`` is the accumulator value during cycle ``t``. This holds at every cycle, for engine
updates and for configuration writes alike, and a core reset clears the products with the
accumulators.

Snapshot
--------

The snapshot buffer holds 128 rows of 512 bits in eight 128 x 64 macros. Macro ``q`` holds row bits
``64q+63`` to ``64q``. A row holds the 25 symbols of one valid input cycle:

==================  =============================================================
row bits            contents
==================  =============================================================
``20j+7 : 20j``     ``x`` of symbol ``j``
``20j+17 : 20j+8``  ``lin`` of symbol ``j``
``20j+18``          sample parity: the XOR of the eight sample bits (even parity)
``20j+19``          estimate parity: the XOR of the ten estimate bits
``500``             gap mark: ``ffe_valid`` was low in the cycle before this row's cycle
``511 : 501``       zero when captured
==================  =============================================================

A capture command applied at core edge ``C`` (see the interface notes) stores the first 128 valid
input cycles presented in cycle ``C-1`` or later in rows 0 to 127, in order. A capture ends with its
128th valid cycle. While ``ffe_valid`` stays low it waits, and only a core reset stops it.
A row whose input was presented in core cycle ``L`` is written into all eight macros at core edge
``L+3``. A WINDOWi write is written into macro ``i div 2`` at its decision edge (interface notes,
section AXI4-Lite protocol). Each macro's write clock pulses only at the edges at which that macro
is written, and its read clock only at the edges at which a row is read, by the engine or by a
window read, which read all eight macros.
A second capture overwrites every row; the macros store, they do not merge. A capture command
while a sweep is busy or pending is refused (SLVERR, interface notes, section Requests that meet), so a
capture never writes rows that a sweep has yet to read. With both commands in one write and nothing
busy, the capture runs first and the sweep waits for it.

LMS engine
----------

Sweep
~~~~~

A sweep reads the snapshot from row 0 to row 127 and feeds the engine one symbol per cycle, 3,200
symbols in all. Snapshot symbol ``m`` is symbol ``m mod 25`` of row ``m div 25``. If the sweep
command is applied at core edge ``S``, symbol ``m`` is in engine step e0 during core cycle
``T(m) = S + 2 + m``. A sweep that waits for a capture starts at ``S = L + 4``, where ``L`` is the core
cycle in which the input of row 127 was presented at the ports. The engine asks for
row ``r`` in core cycle ``S + 25r``, and the macros read it at the edge that ends that cycle. The
engine has priority on the read port, so a window read that asks in the same cycle reads at the next
edge. The engine is decision-directed, so it converges only where most decisions are right before
adaptation, as on the FFE's output.

Symbol ``m`` updates the coefficients unless any of these holds:

- ``m < K-1`` (the first symbols of the sweep only fill the engine's region history);
- its row carries the gap mark and ``m mod 25 < K-1``;
- any of symbols ``m-K+1`` to ``m`` of the sweep has a sample parity error, because their regions feed
  the lookups of ``m``;
- symbol ``m`` has an estimate parity error.

Each symbol with a sample parity error adds one to SAMPLE_ERRORS, and each with an estimate parity
error adds one to ESTIMATE_ERRORS, whether or not it would have updated. Both counts clear when a
sweep starts and at a core reset, and hold at 65,535.

Schedule
~~~~~~~~

=========  ===========  =====================================================================
step       core cycle   work
=========  ===========  =====================================================================
e0         ``T``        symbol taken from the row register, parity checked
e1         ``T+1``      ``d(m)`` with the sample thresholds, engine region history
e2, e3     ``T+2..3``   lookup with the products in use during ``T+2``, ``K+1``-term sum, ``y(m)``
e4         ``T+4``      decision ``a(m)``, error ``e(m)``, weight sums ``S[i]`` from ``w`` during ``T+4``
e5         ``T+5``      gradients ``e * L[d(m-k)]`` with ``L`` during ``T+5``, and ``e * S[i]``
e6         ``T+6``      step shifts, accumulator update and saturation, written at edge ``T+7``
e7         ``T+7``      refresh multipliers read the new accumulators
e8         ``T+8``      product registers
e9         ``T+9``      broadcast copies
e10        ``T+10``     first lookup that uses the update
=========  ===========  =====================================================================

The update of symbol ``m`` therefore reaches the coefficients in use 10 cycles after its step e0, two
cycles inside the specification's bound of 12. The engine's ``y(m)`` is formed exactly as a path's
would be at cycle ``T+2``, so its view equals the datapath's.

Delays seen by each term
~~~~~~~~~~~~~~~~~~~~~~~~

An update is written at edge ``T(m)+7``. From the schedule:

- ``y(m)``, and so ``e(m)``, uses the products of cycle ``T(m)-1``, which hold the updates of symbols
  up to ``m-8``. The updates of ``m-7`` to ``m-1`` are missing.
- ``S[i]`` reads ``w`` during ``T(m)+4`` and holds the updates up to ``m-3`` (two behind).
- ``L[d(m-k)]`` in the weight gradient reads ``A`` during ``T(m)+5`` and holds the updates up to
  ``m-2`` (one behind).
- The accumulate itself reads the accumulator that the update of ``m-1`` has just written.

The reference model follows this schedule exactly, so it agrees with the RTL coefficient by
coefficient after every update.

Stable step sizes
~~~~~~~~~~~~~~~~~

The loop that matters is the one through the error: ``e(m)`` sees weights that are ``D = 7`` updates
old. For one mode of the input correlation with eigenvalue ``lambda`` and step ``mu``, the mean of the
delayed recursion ``z^(D+1) - z^D + mu * lambda = 0`` converges only while

::

    mu * lambda < 2 * sin(pi / (2 * (2D + 1))) = 2 * sin(pi / 30) = 0.209

This is necessary, not sufficient. The mean square also needs ``mu`` times the trace of the
correlation well below 1, and the delay tightens that further, so we take the largest stable step from
the model and keep the defaults far below it.

For the weights, ``mu = 2^-mu_w`` (a unit error with ``L`` at 1.0 moves ``w`` by ``2^-mu_w``) and the
regressor is ``L[d(m-k)]``. Its correlation has trace ``K * E[L^2]``, 5.0 for equiprobable symbols
with the default table at ``K = 9``. On the model's test channel the largest stable step is
``mu_w = 3`` at ``K`` = 7, 9 and 11 (``mu`` times the trace 0.63), and ``mu_w = 2`` diverges although
it meets the bound above (run record "Step sizes of the LMS engine").

For the table, ``mu = 2^-(mu_l + 16)`` and the regressor is ``S[i]``, whose mean square is at most
``(K * w_max / 2)^2`` for weights of magnitude ``w_max``. With ``w_max = 128`` (a quarter of the
soft-value range, well above the distortion of the link) that is 331,776, so the bound needs
``mu_l >= 5`` (``mu * lambda`` 0.16). With the small weights of the test channel the table is stable
even at ``mu_l = 0``.

The defaults are ``mu_w = 8`` and ``mu_l = 6``. The weights then converge within one sweep; the table,
with a time constant of about 6,000 updates, takes about two sweeps on the test channel, and stays
inside the bound for weights up to 128. Because the step shift rounds toward minus infinity, even a
step of 31 moves an accumulator by one LSB on a negative gradient. The bench repeats the adaptation at
the largest stable steps (``mu_w = 3``, ``mu_l = 0``) against the model.

Error monitor
~~~~~~~~~~~~~

Two read-only registers measure how well the coefficients fit the snapshot. From them the firmware
forms the mean squared error of each sweep and follows convergence, or a drifting channel, from
sweep to sweep.

=================  =====  ====================================================================
register           bits   contents
=================  =====  ====================================================================
SWEEP_ERROR        32     sum of ``e(m)^2`` over the symbols of the sweep that update
SWEEP_UPDATES      12     number of those symbols
=================  =====  ====================================================================

A symbol is counted exactly when it updates the coefficients by the rule of section Sweep, so the
first ``K-1`` symbols, the first ``K-1`` of a marked row, every symbol whose lookups use a region
with a sample parity error and every symbol with an estimate parity error are left out. ``e(m)`` is
the error that the update uses. It lies within +-1,023, so a sweep adds at most 3,200 x 1,046,529 =
3,348,892,800 to SWEEP_ERROR, which is below ``2^32``, and counts at most ``3,201 - K`` symbols.
Neither figure needs saturation, and both are unsigned.

The monitor takes its own copy of ``e(m)`` and of the update enable at edge ``T+5``, registers the
square at ``T+6`` and adds it at ``T+7``, the edge that writes the symbol's update. Symbol ``m`` is
therefore counted at edge ``S+m+9``, and the last one at ``S+3208``, the edge at which SWEEP_BUSY
clears and SWEEP_DONE sets. The figures are final from that edge and hold until the next sweep
starts. Both clear at the start edge ``S``, as the parity counts do. The update loop and its
latency do not change.

A register read returns the value held in the core cycle that ends at its ``rvalid`` edge (interface
notes, section Register map). With that edge at core edge ``V`` during a sweep that started at
``S``, a read returns the figures of the updating symbols ``m <= V-S-10``.

Only the start of a sweep clears the figures. A sweep or capture command refused with SLVERR because
a sweep is busy or pending leaves them as they are (release 2.0 ignores such a sweep command with
OKAY). A sweep that waits for a capture finds the last sweep's figures in place until it starts at
``L+4``. What the resets leave is given in section Resets. Release 1.0 has no error monitor
(interface notes, section Register map).

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``clk`` is the core clock, 941 ps. ``cfg_clk`` is made inside by one clock gate at the root of the
tree. The lane's clock generator drives ``cfg_clk_en`` high in every second core cycle. A port
register at the south edge samples it and drives the gate's enable, so ``cfg_clk`` rises at the end of
the cycle after the one in which ``cfg_clk_en`` was high: with ``cfg_clk_en`` high in cycle ``c``,
``cfg_clk`` rises at edge ``c+2``. ``cfg_clk`` is a generated clock with edges 1, 2 and 5 of ``clk``
(period 1,882 ps, high for half a core period). Both domains hang from one balanced tree, so every
crossing between them is an ordinary synchronous path, and commands from the configuration domain to
the core are passed as toggles, applied once at the core edge after the ``cfg_clk`` edge that set
them.

Resets
~~~~~~

Each reset pin is asynchronous and is sampled by a two-stage synchronizer in its own domain. Inside,
every reset is synchronous, because ASAP7's scan flops have no asynchronous reset. The one exception
is a second synchronizer of ``cfg_rst_n`` that only closes the AXI port: the pin clears both of its
stages at once, and they join no scan chain. The synchronized
core reset is extended into two registered signals, one that closes the AXI port and one that resets
the core logic. With ``rst_n`` low from cycle ``E`` (changing after edge ``E``) to cycle ``F`` (rising
after edge ``F``):

====================================  ===================================================
event                                 core edge
====================================  ===================================================
synchronizer output asserted          ``E+2`` to ``F+2``
AXI port closed (no handshake)        cfg_clk edges after ``E+4`` and before ``F+8``
core logic reset (registers cleared)  edges ``E+8`` to ``F+3``
first input cycle processed           presented in cycle ``F+3``, or ``E+8`` if that is later
AXI port open again                   cfg_clk edges from ``F+8``
====================================  ===================================================

A reset request too short to reach ``E+8`` before ``F+3`` still holds the core logic in reset for one
cycle, at edge ``E+8``. If ``rst_n`` is high for fewer than four cycles between two requests, no input
presented between them is processed. The AXI ready signals and response valids come from cfg_clk
registers, to meet the 1,030 ps output budget, so the port is closed at the first cfg_clk edge at or
after ``E+3`` and the last handshake can fall on ``E+3`` or
``E+4``. Either way the core reset reaches the AXI port at least four core cycles before the core
logic and releases it four cycles after. An access taken at ``E+4`` is decided at ``E+6`` and
reaches the core at ``E+7``, before the core logic is reset. A window read decided at ``E+6`` reads
the macros at ``E+7``, or at ``E+8`` when the engine goes first, and its data register and the
arbitration that holds it have no reset, so its data arrives whatever the core reset does. Only a
configuration reset clears the slave, so a write whose address or data alone was taken before the
port closed keeps that half and completes once the port opens again. A core reset alone clears the
datapath valid pipeline, returns the coefficients to their defaults, stops a sweep or capture and
clears their status, and clears the parity counts and the error monitor. The configuration registers
keep their values.

Work due at edge ``E+8`` itself still takes place, because the macros' enables for that edge are
registered in the cycle before it. A capture writes every row due at ``E+8`` or earlier, so the
rows of the inputs presented in cycles ``E+2`` to ``E+5`` are written although the datapath drops
those inputs, and the rows after them keep their old content. An engine row read due at ``E+8``
reads the macros, and none follows. The registers themselves are cleared at ``E+8``, so an update,
a parity count or an error monitor count due at that edge is lost, and the error monitor reads zero
until the next sweep starts.

``cfg_rst_n`` is synchronized on ``cfg_clk``. With it low from cfg_clk cycle ``G`` to ``H`` (counted in
cfg_clk edges, so that it falls after edge ``G``), the registers take their defaults at edge ``G+3``.
The port closes as the pin falls, through the port's own synchronizer, whose output is one of the
cfg_clk registers that the readies and response valids come from. ``awready``, ``wready``,
``arready``, ``bvalid`` and ``rvalid`` are therefore low from the fall of ``cfg_rst_n`` until the port
opens, so no handshake is made and no response is given while it is low. The first access is
accepted at edge ``H+3``.

A write whose address and data handshakes both completed at or before edge ``G`` is decided at its
edge ``X+1`` as usual and takes effect, but its response is never given unless it was taken by edge
``G``. Its command or TABLEn or WEIGHTk write reaches the core as usual, and a setting that it writes
at ``G+1`` takes its default at ``G+3``. A write with only its address or only its data taken is
dropped. A read changes nothing, so a read in flight is simply lost.

The datapath keeps running with its coefficients, and the engine stops so that it cannot train them
with the default settings. Let ``P`` be the core edge that follows cfg_clk edge ``G+2``, one core
cycle before the registers change. A running sweep stops at ``P``: updates written at edges up to
``P`` stand, none is written after it, and the accumulators keep their values. A pending sweep is
dropped. SWEEP_BUSY and SWEEP_PENDING clear at ``P``. SWEEP_DONE stays clear, also when ``P`` is the
sweep's last edge ``S+3208``. The parity counts
keep the symbols counted up to ``P`` (symbol ``m`` is counted at edge ``T(m)+2``), and SWEEP_ERROR
and SWEEP_UPDATES keep the symbols counted up to ``P``, which are exactly those whose updates stand
(symbol ``m`` is counted at edge ``T(m)+7``). A sweep command that would be applied at ``P`` is
dropped too, and a dropped pending sweep leaves SWEEP_DONE, the parity counts and the error monitor
as they were. A sweep that starts at ``P-1`` clears SWEEP_DONE, the parity counts and the error
monitor, and writes and counts no update.
A capture is not stopped and ends as usual. A sweep started later uses the settings then in the
registers.

Modes
~~~~~

=======  ===========================================================================
mode     description
=======  ===========================================================================
func     ``scan_en`` low; ``clk`` at 941 ps and ``cfg_clk`` at half of it
shift    ``scan_en`` high; every register shifts on ``clk`` at 100 MHz, the
         configuration gate is held open by its test enable
=======  ===========================================================================

Scan has 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, stitched by location after placement
and kept within one flop of each other (513 or 514 flops in release 1.1).
The RTL ties ``scan_out`` low and leaves ``scan_in`` unread.

Units
-----

==============================  ==========================================================
module                          contents
==============================  ==========================================================
``nle``                         top level: units, port wiring, broadcast of the copies
``nle_level_slicer``            input registers, 25 x 3 sample compares, region history
``nle_symbol_path`` (x25)       ``K`` 4:1 lookups, carry-save sum, saturation, transit,
                                decision and output registers
``nle_coef_bank``               accumulators, ``3K`` refresh multipliers, products and
                                three broadcast copies (and one for the engine)
``nle_lms_engine``              sweep control, row register, symbol select, region history,
                                lookup and sum, decision, error, ``K + 3`` gradient
                                multipliers, update enables, parity counts, error monitor
``nle_snapshot``                capture control, parity, row write register, read
                                arbitration, window access, eight ``nle_sram_128x64``
``nle_sram_128x64``             wrapper of ``fakeregfile_128x64`` with gated read and write
                                clocks
``nle_axi_slave``               AXI4-Lite protocol on ``cfg_clk``
``nle_regs``                    register file on ``cfg_clk``, toggled commands to the core,
                                coefficient and window access
``nle_clock_gate``              wrapper of the ``ICGx1_ASAP7_75t_R`` cell
``nle_reset_sync``              wrapper of the two-stage reset synchronizer
==============================  ==========================================================

The macro model ``fakeregfile_128x64`` is the project's own: one write port (``wclk``, ``wen_in``,
``waddr_in``, ``wdata_in``, ``wmask_in``, a set bit of the mask writes that data bit) and one read port
(``rclk``, ``ren_in``, ``raddr_in``, ``rdata_out`` registered at ``rclk`` while ``ren_in`` is high and held
otherwise). A read and a write of one address at the same edge return the old word. The kit's model
has other ports and merges each write into the old word, so it is not used.

The macro clocks are gated in the wrapper by their enables: a free-running macro clock costs 1.345 pJ
on each edge of each clock by the macro's Liberty, about 5.7 mW a macro at 1.0625 GHz.

Size
----

The first synthesis counts the cells, a trial through placement and hold repair measures the buffers,
and ``NUM_TAPS`` is then set within 7 to 11 to come nearest 50,000 standard-cell instances in the
routed netlist, counting no fill, tap or decap cell. Nine taps routed with 51,649 cells and eight
with 47,008: one tap moves the count by about 4,600, not the 2,500 first estimated, so nine taps come
nearest and are the default. The counts and the choice are in runs/.

The planned size is this count, taken on the routed layout without fill, tap or decap cells, and the
project's own cell check prints it beside the planned 50,000 on every full run. From release 2.0 the
count includes the 629 spare cells, which serve later fixes, so the README gives it with and without
them. The sign-off's
``cells`` setting is a different figure: a ceiling on the synthesized size, set at twice the planned
instances (100,000), and the sign-off fails a synthesized netlist of more than 1.5 times that.

Floorplan
---------

Utilization is defined once, as the cell area of the scanned netlist plus the macro area over the core
area less the keep-out, and starts at 53%. Sign-off's ``utilisation_pct`` counts taps and the whole core,
so it reads lower; our floorplan check reports the defined figure. The spare cells of release 2.0 are
not part of the scanned netlist and stay out of it: the 2.0 netlist starts at 53.35%, and 53.83% with
the spare cells, which the check reports beside it.

- Outline: a rectangle of about 1.6:1, long side east-west, sized by the floorplan script from the
  netlist. For the netlist of the placement trial (run record "Placement trial at NUM_TAPS = 9") the scanned cells take
  7,101 um2 and the macros 2,247 um2; at 53% that needs 17,638 um2 of core outside the keep-out, so
  with the 625 um2 keep-out and 1.08 um (four rows) between die and core the die is 173.5 x 108.5 um
  (1.60:1) and the figure lands at 52.96%.
- Keep-out: 25 x 25 um at the north-east corner for the lane's process and temperature monitor, with
  no rows, cells, pins or wires below M8.
- Macros: one row along the north edge, west of the keep-out, in back-to-back pairs (R0 beside MY).
  The macros' pins all lie on their west edge on M4, so each pair faces its pins outward onto a channel
  that opens south. They keep their native orientation, with M4 east-west.
- West strip: input registers in pin order, level slicers, the capture's parity and write registers
  near the macro row.
- Paths: 25 east-west bands below the macro row in symbol order, symbol 0 at the south. Lookup and sum
  near the west strip, transit registers midway, decisions and output registers at the east edge.
- Engine south of the macro row, the bank east of the lookup column with three product copies at the
  thirds of the band stack.
- Configuration logic at the south beside its pins; the clock enters at the centre of the south edge,
  with the configuration gate and its enable register at the root.

The placer follows this plan only in part (run record "Placement by unit against the floorplan"). The
bands keep the symbol order and run west to east, but they fill the eastern third of the core, and the
bank, the engine and the configuration logic lie west of them. Holding the product copies to their
thirds of the band stack lengthened the wire by 11% with no gain in slack, so the placement is left to
the timing-driven placer.

Pins
~~~~

=====  =====  =================================================================
edge   pins   contents
=====  =====  =================================================================
west   451    ``ffe_valid``, ``ffe_sample``, ``ffe_estimate`` in the FFE's pin order,
              symbol 0 at the south end (hand-off file pins/ffe_pin_order.csv)
east   301    ``fec_valid``, ``fec_soft``, ``fec_decision``, below the keep-out
south  149    ``clk``, ``cfg_clk_en``, resets, ``s_axi_*``, ``scan_*``
=====  =====  =================================================================

The west edge gives the 451 input pins 106 um of core height, a mean pitch of 0.235 um, and the east
edge gives the 301 output pins the 82 um below the keep-out, 0.273 um. Both alternate between M4 and
M6 so that neighbouring pins sit on different layers. Each symbol's 18 input pins (sample bits, then
estimate bits) lie together, so a symbol's band starts at its own pins.

Power grid
~~~~~~~~~~

Followpins on M1 and M2, a strap mesh on M8 (east-west) and M9 (north-south), block supply pins on M9,
an M9 strap over every macro and via stacks down to the macros' M4 stripes. Signals use M1 to M7. The
static drop is at most 3% on each rail, counting 1.5 mW per macro.

From release 2.0 the grid script draws every via stack itself, rail stacks and macro stacks, so that
each pad keeps the deck's width rules by construction, and it stops on any pad that breaks one:

- M5 and M7 run north-south and allow at most 0.48 and 0.64 um across (M5.W.2, M7.W.2), so a macro
  stack gives each of its four V4 and V6 cuts a pad of its own, as wide as the cut and on a track, and
  a rail stack's M5 pad is exactly as wide as its V4 cut.
- An M8 piece shorter than 0.4 um must be at least 60 nm wide (M8.W.2) and one of 0.4 to 1.2 um at
  least 80 nm (M8.W.3), so a rail stack's M8 pad is 0.120 x 0.064 um and a macro stack's M8 bar is
  0.12 um tall.
- Every M8 shape keeps 1 um from an M8 strap (M8.S.8). A rail within 1.092 um of a strap rises on M7
  beside its stack to a pad clear of the strap, whichever net the strap carries, so that all 6,796
  rail crossings keep a stack. Macro stacks within 1 um of a strap's end are left out (24 of 704);
  each macro pin still reaches the grid through its other stripes.
- The deck passes a V5 or V7 cut (V5.M6.AUX.2, V7.M8.AUX.2) only when its east or west edge lies on
  an end of the M6 or M8 shape above it, and a 32 nm M6 bar only with one such cut. From release 3.0
  each macro V5 sits at the west end of an M6 bar of its own, each macro V7 at one end of an M8 bar
  that joins two M7 columns, and no V7 lands inside an M8 strap.

Clock tree
~~~~~~~~~~

One root at ``clk`` at the south edge, with the configuration gate and its enable register at the
root, the macro clock gates on the register tree, non-default rules on the trunks, and the port
registers on the west, east and south edges within 5% of the mean arrival.

Release 1.1 as an ECO
---------------------

Release 1.1 added the error monitor to the routed and filled layout of release 1.0 as a functional
ECO: the monitor's cones were copied from a synthesis of the 1.1 RTL into the 1.0 database, placed in
the gaps without moving a start cell, and routed with every other net held as it was. The patches,
ECO scripts and sign-off configuration of that release stand at its release commit (README, section
Releases). From release 2.0 on, rtl/ and tb/ hold its function and the flow lays it out anew.

Release 2.0
-----------

Release 2.0 is the second base layout of the block. It carries release 1.1's function in rtl/, is laid
out anew by the flow on the outline and pins of 1.1, and puts spare cells into the base layers, so
that a later functional fix can change metal only. It replaces 1.1 in the module floorplan without
change there.

What stays
~~~~~~~~~~

- Function, register map, ports, port budgets, latency (6 cycles) and update latency (10 cycles) as in
  release 1.1, with nine taps. rtl/ is the 1.0 RTL with the 1.1 change applied, and tb/ the 1.1 bench.
- Outline (173.502 x 108.54 um), keep-out, pin shapes, pin places and pin order as in the 1.1
  abstract. pins/release_1_1_pins.csv is written from that abstract by scripts/pin_table.py and is
  the reference of the drop-in check, which holds the 2.0 abstract to it.
- Clocks, modes, constraints, the 16 scan chains within one flop of each other, the cell list, the
  SLVT rules and the locked limits.
- The starting utilization is still the scanned netlist's without spare cells and is held to 53%
  within half a point (section Floorplan); the figure with spares is reported beside it.
- The clock tree is built anew. Its insertion delay stays within 10 ps of 1.1's at each corner, or
  the integration notes give the change.

Spare cells
~~~~~~~~~~~

Spare cells serve the block's later functional fixes and are not logic added to reach a size: the
tap count stays at nine, and the instance count is given with and without them (section Size).

A flow stage between the first global placement and scan stitching (flow/spares.tcl) places them
in islands and fixes them in place before the timing-driven placement. The islands sit at the
centres of a regular grid over each region:

=====================================  ====================  ===============  =======
region                                 extent (um)           pitch (um)       islands
=====================================  ====================  ===============  =======
engine, bank, register file, AXI       x 1.08 to 84.68,      16.72 x 17.92    20
(west, below the macro row)            y 1.08 to 72.744
symbol paths (east, below the          x 84.68 to 172.422,   21.94 x 27.45    12
keep-out)                              y 1.08 to 83.43
macro channels, at mid-height          five channels,        one each         5
                                       y 90.62
=====================================  ====================  ===============  =======

The west region holds the logic where functional fixes are most likely, so it gets the finer grid.
Its pitch keeps the block near 36 islands and 600 spare cells: a 15 um pitch there gives 30 islands
in the west alone, 47 in all and 846 cells (run record "Spare islands in the release 2.0 layout"), about 0.6 point of
utilization.
Each macro channel gets its own island because the macro clock gates and the hold buffers of the
macro inputs lie up the channels, 31 um or more from any island outside them. No standard cell may
lie more than 20 um from the centre of its nearest island (the reach). The grid's farthest row sites
are 12.3 um away in the west, 17.6 um in the east and 18.8 um in a channel corner.

Every island holds the same cells, all RVT from the approved list, 17 in release 2.0 and 18 from
release 3.0:

- INVx1, INVx2, BUFx2, BUFx4, NAND2x1, NOR2x1, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, OAI22x1,
  XOR2x1 and XNOR2x1;
- one SDFHx1 on ``clk`` and one on ``cfg_clk``, so that a fix in either domain finds a flop of its
  clock within reach;
- one TIELOx1, which holds the island's 32 data inputs low;
- from release 3.0, one TIEHIx1 with its output open, the constant one of a later fix.

Gate outputs drive nothing, and the gates, the tie cells and the tie-low net are held from resizing
and removal. The spare flops are clock tree sinks from the start, so that a fix that uses one changes no
clock net. They sit in the scan chains, stitched by place like every other scan flop, with SE on
``scan_en`` and D tied low, so a spare flop is scan-tested before it is used. The kit's scan flop has
QN only: a fix that needs Q inverts it. Until then QN drives only the next scan input.

Instances are named ``spare_<island>_<kind>_<n>`` (``spare_i07_nand2_0``), with the islands numbered
from the south-west corner, west region first. The spare table doc/spare_cells.csv (instance, kind,
cell, clock, island and place) is written from the routed database by scripts/spare_table.py. The
spare check (scripts/check_spares.py) runs on the placed layout in CI and on the final one, and fails
on an island without every kind, without either clock's flop or without exactly one tie-high, an
untied data input, a loaded spare output, a spare flop off the clock tree or off the chains, and a
standard cell beyond the reach.

The route may cover unused spare pins with other nets' wires. The flow reports how many it covers, so
that a metal-only fix knows how many nets it may have to reroute.

Timing goals and repair
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 restores the margin that 1.1 lost: its sign-off configuration asks for a worst setup
slack of at least +20 ps and a worst hold slack of at least +8 ps over both modes and every corner,
judged by the sign-off alone. The flow repairs with margins above these goals, 25 ps of setup and
12 ps of hold from the clock tree on, because the router's timer reads some cells apart from the
sign-off's (AO32x1 A2 to Y: 65.1 against 54.4 ps at SS).

After detailed routing the layout is written, extracted as the sign-off extracts it (via resistance
included), and timed in plain timing sessions in both modes at SS, TT and FF, one mode and corner a
session. Only a miss of the goals in that timing starts a round of repair (setup at SS, hold at FF,
in both modes), which routes the changed nets again, and the round is timed the same way. At most
three rounds run. The flow's own final report times each mode with its own case on ``scan_en``.

Rebuilding earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 and release 1.1 are rebuilt from clean clones of their release commits with
``make release`` (README, section Releases). This tree no longer holds the 1.0 sources or the 1.1 ECO
scripts that only rebuilt 1.1. The scripts that a metal-only ECO can use again stay: the held-wire
route (flow/eco_route.tcl, flow/eco_wiring.tcl), the wiring and clock-arrival comparisons
(scripts/eco_wiring.py, scripts/eco_compare.py, flow/eco_clock_arrivals.tcl), the final stage of an
ECO (flow/eco_final.tcl) and its picture (scripts/eco_picture.py).

Spare table
~~~~~~~~~~~

.. csv-table:: Spare cells of release 2.0, generated from the routed layout
   :file: spare_cells.csv
   :header-rows: 2

Release 2.1
-----------

Release 2.1 mends three faults of release 2.0 in the metal and via layers alone, with the spare cells
that 2.0 placed. Release 2.0 answers OKAY to a sweep command that it drops, gives firmware no way to
tell it from earlier releases, and its hand-off abstract fails the drop-in check against 1.1 beside
the keep-out. Every base layer stays as 2.0 drew it, so the fix costs metal masks and no new layout.
The files that this section names (eco/, build/eco/ and the 2.1 sign-off configuration) stand at
2.1's release commit ca6fb29, from which ``make release`` rebuilds it (README, section Releases).

Function
~~~~~~~~

===============================================  ======================  ===========================
case                                             release 2.0             release 2.1
===============================================  ======================  ===========================
CTRL.SWEEP while a sweep is busy or pending      OKAY, command dropped   SLVERR, nothing changes
read of 0x0FC (REVISION)                         SLVERR, zero data       OKAY, ``0x0000_0201``
write of 0x0FC                                   SLVERR                  OKAY, ignored
===============================================  ======================  ===========================

In 2.0, firmware that writes CTRL.SWEEP and then waits for SWEEP_DONE has no sign that its command
was dropped, so it reads the figures of the sweep that was already running as its own. In 2.1 the
command is refused in the same way as a capture command that meets a sweep. A sweep command that
meets only a busy capture is still made pending with OKAY, and a CTRL write with ``wstrb[0]`` low
still gives no command and no error. Every other row of the requests table stays (interface notes,
section Requests that meet).

REVISION is read-only and holds the release number, the major number in ``[15:8]`` and the minor
number in ``[7:0]``, with the other bits zero. In 2.1 only bits 0 and 9 read one. A later release
changes the number by a metal patch of its own. The interface notes (section Register map) say how
firmware tells the releases apart.

No port, datapath stage, engine stage, latency or other register changes. Both changes lie in the
configuration domain's write and read decisions.

What stays
~~~~~~~~~~

- The base layers of 2.0: every cell with its place and orientation, fill, taps, spare cells and tie
  cells.
- Ports, pins, pin order, outline, keep-out, the clock tree with its sinks and wires, the scan chains
  and their table, and the power grid (M8, M9, their vias and every drawn stack). The insertion
  delays are 2.0's.
- rtl/ and tb/ stay release 2.0's, so that this tree still rebuilds the 2.0 layout. The 2.1 RTL change
  is eco/rtl.patch and the bench's is eco/tb.patch, which make applies to a copy of the sources. This
  specification, the interface notes and the reference model describe 2.1.

Start layout
~~~~~~~~~~~~

Release 2.0 is commit 9db7abd. Its final DEF differs from that of the release run's commit in the VSS
strap ends and pin shapes, so the ECO starts from 9db7abd's own final DEF as a clean clone rebuilds it.
``make eco-reference`` makes that rebuild and writes the DEF's SHA-256 to eco/release_2_0.sha256,
which is committed. Every 2.1 build rebuilds the 2.0 layout from this tree, and ``make eco-start``
holds its final DEF to the recorded hash and stops on any difference. ``make eco-start-fault`` moves
the first point of one M2 wire and must see the check refuse the DEF.

Patch at the four registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only four registers change their next state, all in the AXI slave: the write response's error bit
``s_axi_bresp[1]`` (``write_response_error``), the decided read error (``read_decided_error``) and
read data bits ``s_axi_rdata[0]`` and ``s_axi_rdata[9]``. A fresh synthesis of the 2.1 RTL shares no
gate names with the routed 2.0 netlist, so its cones cannot be copied as release 1.1's were. The patch
is written by hand at the D inputs of these four registers, from nets that the 2.0 netlist already
has, in the spare kinds only (inverters, buffers, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, OAI22,
XOR2 and XNOR2).

With ``D`` the next state that 2.0 gives each register, and the signal names of the slave and the
register file, the patched next states are::

    write_revision = write_address == 0x0FC
    read_revision  = read_address == 0x0FC
    refused_sweep  = write_decide & (write_address == 0x004) & write_strobe[0] & write_data[1]
                     & (sweep_busy | sweep_pending)

    write_response_error  <- (D & ~(write_decide & write_revision)) | refused_sweep
    read_decided_error    <- D & ~(read_issued & read_revision)
    s_axi_rdata[0]        <- D | (read_data_load & ~read_decided_error & read_revision)
    s_axi_rdata[9]        <- D | (read_data_load & ~read_decided_error & read_revision)

One decode of the read address serves the read error and both data bits. The 2.0 read data at 0x0FC
is zero, so the two ORs give exactly ``0x0000_0201``. The read error register is low at 0x0FC in 2.1,
so its term changes nothing in operation, but the register-by-register proof starts from free
register states and needs it, because 2.0 masks the read data with that register.

``write_error``, ``write_accept`` and the window write stay as drawn, because they also feed every
configuration register and the macros' write enables. In the patched netlist ``write_accept`` is
therefore still high for a refused sweep command and low for a REVISION write, the opposite of the
2.1 RTL. Neither loads a register. A CTRL write that meets an active sweep toggles no command, and
nothing is stored at 0x0FC.

The islands hold tie-low cells only, so a constant one comes from a spare inverter on its island's
tie-low net. A 2.0 gate that loses its load stays in place, and the run record says whether its
inputs stay connected or are tied.

The patch's gates are listed by kind and island before any is bound: 21 gates (six NOR2, six NAND2,
five AND2, two OR2, one AOI22 and one inverter) in nine islands, eleven on the read side and ten on
the write side (eco/patch.txt). The run record "Release 2.1" gives each gate with its kind,
island and spare.

Binding
~~~~~~~

scripts/eco_bind.py binds each gate of the list to the nearest free spare of its kind within reach
(20 um, section Spare cells) of the registers that it feeds. The read data registers lie near x 46
um, y 9 to 12 um on the south edge, between islands i02 and i03, which hold one gate of each kind. Spares are bound by
kind and distance alone. 477 of the 518 unused spare outputs lie under other nets' M2 wires, but none
is closed, and skipping covered spares would leave about 41 outputs and hops far beyond reach.

A bound spare's data inputs leave their tie-low net for the patch's nets, and its output drives its
load. The binding check fails on a gate bound to an instance that is not a spare, to a spare of
another kind, or to a spare that is already used. ``make eco-binding-fault`` must see it fail.

Rerouted nets and their bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only these nets are routed, and every other net keeps its wires (the held-wire route of release 1.1,
section Rebuilding earlier releases):

- the patched nets: the patch's own nets, the four D nets, every 2.0 net that the patch taps (each
  rerouted whole, to every load) and the tie-low nets that lose a bound spare's inputs;
- the held nets whose wires lie over a bound spare's pins, named before the route and released as for
  a new cell;
- the drop-in's nets, whose wires or vias lie in the corner that section Drop-in mend keeps clear.

Before the route, these nets are written from the binding to build/eco/bound.txt. Their count is the
bound on rerouted nets, 62 nets (54 changed, 6 held nets released over bound spares, 2 drop-in
nets), and the sign-off's ``nets_rerouted`` goal holds the route to it. The held nets over bound
spares are found from the binding and not from router markers over several rounds, so the bound
stands before the route. A held net that still blocks the route stops it with its name.

The route uses M2 and M3 only, never M8 or M9. On M2 to M5 the long patch wires ran beside the clock
tree's M4 and M5 wires and moved about 450 clock sinks by up to 1.65 ps at SS, so M4 and M5 are left
to the held wiring. A rerouted net loses the M4 to M7 pieces that it had in 2.0, so those masks change
by removed shapes only, and the V1 vias' M1 enclosures change M1. The run record lists the shapes
added and removed on each layer.

Drop-in mend
~~~~~~~~~~~~

Routed wires of 2.0 on M2 to M5 put the hand-off abstract's obstructions up to 83.399 um north beside
the keep-out's south-west corner, where 1.1's stopped at 83.291 um. The drop-in check holds the
abstract to the corner that 1.1's abstract leaves clear, from (148.446, 83.291) to (173.502, 108.54)
um, keep-out included. The abstract writer grows every shape, merges the shapes and shrinks them back
by the same amount, so an obstruction ends where a drawn wire or via ends, and the corner stays clear
when no shape below M8 reaches into it.

Before the route, flow/eco_dropin.tcl reads the corner from the pin table, writes the nets with a wire
or via below M8 in it to build/eco/dropin_nets.txt, and puts a routing blockage on M1 to M7 over the
corner. On each layer the blockage starts one minimum spacing inside the corner's west and south edges
and runs to the die's north-east corner:

========  ====================  =======
layers    south-west corner     spacing
========  ====================  =======
M1 to M3  (148.464, 83.309) um  18 nm
M4, M5    (148.470, 83.315) um  24 nm
M6, M7    (148.478, 83.323) um  32 nm
========  ====================  =======

The router keeps that spacing from the blockage, so a new wire ends on the corner's edge at the most,
and the supply rails that end at x 148.446 um don't touch it, which the router's check would count as
a short. The route session removes the blockage before it writes the layout, since the abstract would
show it as an obstruction. ``make dropin-final`` must then pass on the placed and the hand-off
abstracts, and the ``dropin`` row leaves signoff/pending.

The blockage joins the floorplan of the next base layout (section Release 3.0, subsection Base
layout).

Timing
~~~~~~

The new error bit reads SWEEP_BUSY and SWEEP_PENDING, which are core registers, and the REVISION
merge lies on the core-to-configuration reads of bits 0 and 9 (CAPTURE_BUSY, PARITY, coefficients,
SWEEP_ERROR). All of these paths have one core period. Each spare hop adds a gate and a wire, and a
tapped net is rerouted whole, to every load. No cell may be added or resized, so a miss can only be
mended by another binding.

Before binding, ``make eco-endpoints`` therefore lists the 2.0 slack at SS of every endpoint fed by a
net that the patch drives or reroutes, against the +20 ps goal. The 965 endpoints fed by the 31
existing nets of the bound read at least +46.2 ps (``u_coef_bank.product_registers[17]``, fed by a
held net released over a bound spare), and none lies below the goal.

After the route, the layout is extracted as the sign-off extracts it and timed in both modes at SS, TT
and FF, as after each repair round of 2.0 (section Timing goals and repair). The release goals stay
those of 2.0, setup at least +20 ps and hold at least +8 ps. A hold fix uses a spare buffer, because
no cell may be added.

Equivalence
~~~~~~~~~~~

``make eco-equiv`` proves the patched 2.0 netlist against a synthesis of the 2.1 RTL made with the
2.0 script and settings, before any routing, where a mapping error costs least. The reads past small
arrays in ``nle_regs`` (synthesis warning SV-276) may take other values in a fresh synthesis, so any
difference outside the four registers is named in the run record. The sign-off's netlist is the
patched 2.0 netlist, and the sign-off's RTL comparison ties it to the 2.1 RTL.

Sign-off
~~~~~~~~

The 2.1 sign-off configuration (signoff/nle.toml) takes the locked limits and the 2.0 margin goals,
and compares the final layout with the rebuilt 2.0 DEF:

=============================  =================================================================
item                           value
=============================  =================================================================
``[frozen]`` start             the rebuilt 2.0 final DEF, held to eco/release_2_0.sha256
``[frozen]`` keep              base_layers, placement, clock_tree, ports, pins, pin_order, outline
``[frozen]`` layers            every metal and via layer that the ECO leaves unchanged: V0, V7,
                               M8, V8, M9, V9 and Pad
cells_added, cells_removed     0
cells_moved, cells_resized     0
nets_rerouted                  at most the bound of section Rerouted nets and their bound
setup slack                    at least +20 ps, both modes, SS, TT and FF
hold slack                     at least +8 ps, both modes, SS, TT and FF
=============================  =================================================================

The whole sign-off runs with ``--record`` and with ``--release``, and each must end in SIGNOFF PASS.
The project's own checks run on the final layout as well: cells, floorplan, the spare check with the
used and free spares of each island, the four-state simulation, scan shift through all 16 chains,
placed equivalence and the clock report, whose insertion delays must equal 2.0's.

The DRC deck checks a fifth of the die's 198 windows in a draw. Further seeds are drawn until every
window that the ECO touched (a bound spare, a rerouted net or the blockage) has been checked or 24
draws have run, and the run record lists the windows touched, checked and left unchecked. The
``grid_markers`` row stays in signoff/pending for the next base layout, because a grid change would
change the M6, M8, V5 and V7 masks.

Verification of 2.1
~~~~~~~~~~~~~~~~~~~

The bench on the patched copy adds directed cases from the interface notes, each also run after a
core reset and after a configuration reset:

- CTRL.SWEEP refused while a sweep is busy, while one is pending and when decided at ``S+3208``, and
  accepted at ``S+3209``;
- a sweep made pending with OKAY while only a capture is busy;
- a CTRL write with ``wstrb[0]`` low;
- CAPTURE and SWEEP together while a sweep is busy;
- a REVISION read, a REVISION write followed by a read, and a read and a write of the unaligned
  0x0FD.

The sign-off's faults check plants each part of the change back to 2.0 (the refused sweep answered
OKAY, REVISION answered SLVERR) and a wrong REVISION bit, and needs a named bench run to fail on each.
The fault patches that touch the write error's lines (R16 and the error monitor's write answer) are
rebased onto the patched copy. Coverage and mutants on the 2.1 RTL must reach at least 2.0's figures
(100% of lines, 99.5% of branches, 29 of 30 and 20 of 20 mutants caught).

Release 3.0
-----------

Release 3.0 is the block's third base layout. It keeps release 2.1's function, targets, margins, pins
and outline, recovers power by clock gating, and replaces 2.1 in the module floorplan without change
there. This tree holds its function and its bench. Its layout, and every power measure, are the next
part of the release and are not made yet.

Function
~~~~~~~~

rtl/ is the 2.0 RTL with release 2.1's change applied, and REVISION reads ``0x0000_0300`` (major 3,
minor 0). Every other register, port and behaviour is 2.1's. The interface notes (section Requests
that meet) give the answers of 2.0, 2.1 and 3.0 side by side, and the reference model follows 3.0.

Metal-programmable REVISION
~~~~~~~~~~~~~~~~~~~~~~~~~~~

2.1 took 11 of its 21 spare gates to decode and give one release number. From 3.0 on, each bit of
REVISION ``[15:0]`` comes from its own pair of tie cells, one TIEHIx1 and one TIELOx1 (RVT), with the
bit's net on the cell of the release's value and the other cell's output left open. The pair is the
wrapper ``nle_revision_bit``, instantiated for bit ``b`` as ``u_regs.g_revision[b].u_bit``, so its
cells are ``u_regs.g_revision[b].u_bit.u_high`` and ``u_regs.g_revision[b].u_bit.u_low``. The
wrapper's parameter ``VALUE``, from bit ``b`` of the constant ``RELEASE_NUMBER`` in ``nle_regs``,
picks the cell. Synthesis keeps both cells of every pair by their ``keep`` attribute, and for
``0x0300`` bits 8 and 9 are on ``u_high`` and the other 14 on ``u_low``.

The placement stage holds the 32 cells and their output nets after the global placement and before
repair, so that no repair removes, resizes or buffers them or gives a load a tie cell of its own, and
the open outputs stay open. After legalization each pair takes the free sites nearest its bit's read
data register ``u_axi_slave.s_axi_rdata[b]``, TIEHI west of TIELO and abutted in one row, and is
fixed there. Neither step moves another cell, so the placement's timing is that of the flow without
the pairs.

The reach from a pair's centre to its register's centre is 3 um. A pair is 0.324 um wide, so it lies
0.27 um from its register when it stands in the next row over the register, and 0.84 um when it
stands beside the 1.35 um register in the register's own row. Fifteen of the registers stand in a
column about 7 um wide among the other AXI registers, so a neighbour's pair or other cells can take
the nearest sites. At 3 um a pair still finds room up to 11 rows away, and a later fix on it stays
within a few microns of its register. The stage stops when a pair finds no free sites within the
reach.

The revision tie check (scripts/check_revision_ties.py, ``make revision-ties``) runs on the placed
DEF in CI and fails on:

- a bit without both cells or without one read data register;
- a cell other than TIEHIx1 or TIELOx1 in RVT or LVT (never SLVT);
- a cell that is not FIXED, or a pair whose cells are not abutted in one row;
- a bit whose net is not on the cell of the release number that the RTL gives, does not reach its read
  data register's D input alone, or whose other output drives anything;
- a pair beyond the reach.

``make revision-ties-fault`` plants one fault in each of seven copies of the placed DEF
(tests/cases/revision_ties/) and needs the check to fail on each, naming the item.

The equivalence checker reads tie cells by their function, so the proof of the placed netlist against
the RTL compares the REVISION value that the ties give. ``make equiv-placed-revision-fault`` proves
the placed netlist against a copy of the RTL that reads 0x0301 (bit 0 moved to its TIEHI, as a later
metal-only release would move it) and needs the proof to fail at ``s_axi_rdata[0]``. That proof
holds the read address at 0x0FC, because with every input free it ended without an answer. The
sign-off's RTL comparison, run on the placed layout, also passes on 0x0300 and fails at
``s_axi_rdata[0]`` alone on the 0x0301 copy (run record "Revision tie pairs in the release 3.0
placement"), so neither check needs a hint for the ties.

A later metal-only release changes bit ``b`` by disconnecting the bit's net from the output pin of its
present cell and connecting it to the other cell's output pin, with wires and vias on M1 to M3 beside
the pair. No cell is added or moved, the netlist change is one pin a bit, and the RTL change is the
bit of ``RELEASE_NUMBER``. The revision check then reads the new number from the RTL and holds every
bit's net to its cell.

Base layout
~~~~~~~~~~~

The 3.0 abstract must replace 2.1's as well as 1.1's, so the floorplan keeps the corner that each of
their abstracts leaves clear below M8. scripts/pin_table.py wrote pins/release_2_1_pins.csv from the
hand-off abstract that ``make release`` built in a clean clone of commit ca6fb29. Its clear corner
starts at (148.446, 83.255) um and holds 1.1's, which starts at (148.446, 83.291) um. The floorplan
script reads the corner from both tables, and the floorplan stage puts routing blockages over it,
each one minimum spacing inside the corner's west and south edges, as the 2.1 ECO did (section Drop-in
mend):

========  ====================  =======
layers    south-west corner     spacing
========  ====================  =======
M1 to M3  (148.464, 83.273) um  18 nm
M4, M5    (148.470, 83.279) um  24 nm
M6, M7    (148.478, 83.287) um  32 nm
========  ====================  =======

These blockages replace the keep-out's own on M1 to M7 and stay in the database through routing. They
are no shape of the block, so the abstract step removes every blockage that lies inside a clear corner
before it writes the placed and the hand-off abstracts (design review R34). ``make dropin`` and
``make dropin-final`` hold each abstract to both pin tables. The floorplan check fails on a layer
whose blockage does not reach the die's corner or starts more than the layer's spacing inside a clear
corner, and ``make floorplan-fault`` must see it fail on a copy whose M6 blockage starts at the
keep-out, as in release 2.0.
A route of the 3.0 RTL with the blockages left no wire below M8 in the corner, where the same route
without them left two nets (run record "Clear corner and tie-high spares in the release 3.0 layout").

The outline is 2.1's, so the starting utilization is no longer chosen but follows the netlist in it.
The bank's 55 gates and their flags bring the scanned netlist to 53.60% of the core less the keep-out,
against 53.35% in 2.0, and from 3.0 on the floorplan check holds the figure within one point of 53%
instead of half a point.

Each spare island also gains a TIEHIx1 (section Spare cells), ``spare_<island>_tiehi_0``, so that a
later fix takes a constant one from it rather than from an inverter on the tie-low net, as 2.1 did.
The 37 islands now hold 666 cells.

Held bench
~~~~~~~~~~

The bench is release 2.1's with the new value, and it is held unchanged for the whole release, so
that every power figure comes from the same workload and the same checks. tb/ and tests/cases/k9/
stand as commit 909c307 made them (the README names the commit that ended the release's function and
bench work), and no file there changes until 3.0 is released. A bench fault found later is listed,
not mended, until then.

The sign-off's faults are release 2.1's, rebased onto rtl/, and one more that puts bit 8 on the TIELO
cell of its pair (REVISION reads ``0x0000_0200``), which ``test=revision`` must catch.

Power of release 2.1
~~~~~~~~~~~~~~~~~~~~

Release 2.1 signs off at 46.85 mW on the workload at TT. ``make power-2-1`` measured it from 2.1's own
sign-off run and layout (run record "Power of release 2.1"), and the figures below come from there.

=====================================  ========  ==========================================
group                                  mW        note
=====================================  ========  ==========================================
macros with the specification's share  14.65     2.65 their own, 1.5 a macro counted
registers, clock part                  9.82      8,292 registers, spare flops included
registers, data part                   5.73
combinational                          12.18
clock tree                             4.46      3.90 in the buffers that drive registers
                                                 and macro clocks, 0.56 above them
leakage of standard cells              0.07      included above
=====================================  ========  ==========================================

A sweep is busy in 3,208 of the workload's 3,653 cycles, a capture in 129, and neither in 316. The
bank's operand, product and copy registers (2,298 flops, 2.86 mW) load every cycle, but each weight in
use changed at only 348 to 402 edges, so a tap's product and copy registers take a new value in 13.5%
of the cycles. Their flop clock power is 2.76 mW, not the 2.95 mW first estimated from the spare
flop's 1.28 uW, because the bank's registers draw 1.19 to 1.23 uW each for their clock. No clock tree
level serves the spare flops alone.

Bounds on what each measure could save on this workload, with the gate overhead but without the enable
logic and the gated tree's own changes:

==============================================  ========  ==========================================
measure                                         at most   where
==============================================  ========  ==========================================
clock gating inferred on load enables           1.14 mW   the snapshot's row write register 0.79 mW
gating by the specification's bank enables      0.41 mW   the update enable is high in 87% of cycles
per-tap gating on operand change (R33)          2.99 mW   products and copies 2.79 mW
==============================================  ========  ==========================================

The symbol paths, the slicer and the engine's stages load every cycle with data that toggles 0.4 to
0.5 times a cycle, so no measure reaches them. Inferred gating and per-tap gating act on different
registers, so their bounds add, to about 4.1 mW.

Power goal
~~~~~~~~~~

Release 3.0 must sign off at no more than 44.5 mW on the held workload at TT (the sign-off's
``power_mw``), 2.35 mW (5%) below 2.1, with 2.1's targets and margins. That is about 57% of the two
measures' combined bound, which leaves room for the enable logic (about three registers and a 12-bit
compare a tap), the gates' own power and the leaf buffers that a gated tree keeps. The goal joins the
sign-off configuration with the first 3.0 layout, and the trials run to routing, each judged by the
sign-off's own power and slack checks (design review R33).

The trials decided the measures (run record "Power of release 3.0"). Per-tap gating pays (trial T2:
44.24 mW against 46.64 mW without new gating, at the same margins) and is taken. Inferred gating
saves under 0.1 mW (T1, and T3 over T2), because synthesis cannot gate the row write register, whose
load enable holds a configuration-side term, so it is left out, and the RTL gates that register
itself. The release layout signs off at 43.28 mW.

Clock gating
~~~~~~~~~~~~

The coefficient bank gates the clocks of the operand, product and copy registers of every tap (design
review R33) and of the snapshot's row write register. Each gate is the wrapper ``nle_clock_gate``
around one ICGx1 (RVT), which repair may size up within the approved list but never to SLVT, with
``scan_en`` at its test enable, so shift clocks every register. Every gate's enable holds the core reset ``rst``, because
every reset in the block is synchronous and a gate that stayed shut through a reset would keep the old
value (design review R35). The enables below are those of the clock edge at the end of cycle ``t``.

=====================  ==============================  ================================  =====================================================
group                  registers                       gate                              enable
=====================  ==============================  ================================  =====================================================
weight operand, tap k  ``weights_in_use[k]``, 12       ``tap_clock[k].u_weight_gate``    ``W[k] >>> 8`` differs from ``w[k]``, or ``rst``
entry operands         ``entries_in_use``, 30          ``u_entry_clock_gate``            ``A[i] >>> 8`` differs from ``L[i]`` for some ``i``,
                                                                                         or ``rst``
products, tap k        ``product_registers[k]``, 48    ``tap_clock[k].u_product_gate``   ``weight_changed[k]`` or ``entries_changed``, or
                                                                                         ``rst``
copy, tap k            ``products_C[48k+47:48k]``, 48  ``tap_clock[k].u_C_gate``         ``product_loaded[k]``, or ``rst``
row write address      ``row_write_address``, 7        ``u_row_address_gate``            a capture row accepted or ``window_write_load``, or
                                                                                         ``rst``
row write slice q      ``row_write_data[64q+63:64q]``  ``g_row_slice[q].u_row_gate``     a capture row accepted or ``window_write_load``, or
                                                                                         ``rst``
=====================  ==============================  ================================  =====================================================

``C`` is ``south``, ``middle``, ``north`` or ``engine``, one gate for each copy, so 55 gates hold 2,298
registers in the bank, and the snapshot's 9 gates hold its 519 row write registers. The three flags are
registers of the bank that the core reset clears.
``weight_changed[k]`` is high in the cycle after an edge at which ``w[k]`` took a new value,
``entries_changed`` in the cycle after an edge at which any ``L[i]`` did, and ``product_loaded[k]`` in
the cycle after tap ``k``'s product register loaded outside the reset. A closed gate therefore holds
only a register whose next value equals its present one, so ``P_in_use(t) = P(W(t-3), A(t-3))`` still
holds in every cycle and the update latency stays 10 cycles. The operand enable is a compare of two
registers, and the others come straight from registers, so every enable reaches its gate early in the
cycle.

The snapshot's row write register (``row_write_address``, 7 bits, and ``row_write_data``, 512) has no
reset and loads only for an accepted capture row or a window word. Synthesis could not gate it, because
its load enable holds a term from the configuration domain, so the RTL puts it behind nine gates, one
for the address (``u_snapshot.u_row_address_gate``) and one for each macro's 64-bit slice
(``u_snapshot.g_row_slice[q].u_row_gate``), in the last two rows of the table. All nine open in cycles
where a capture row is accepted (a capture is busy, its rows are not full and ``in_valid`` is high) or
``window_write_load`` is high, and the register then takes the capture word or the window word that its
2.1 form took. Like every gate of the core domain they also open in the core reset, although the
register has no reset: it then takes the window word, which no macro write uses before a capture row or
a window word loads it again.

The ``cfg_clk`` gate and the macros' read and write gates are release 2.0's (sections Clocks and
Snapshot). A register that a scan test leaves with a value that its operands do not give keeps it until
its operands change or the core is reset, where 2.1 recovered within three cycles, so a core reset
follows every scan test. On the held workload the weight operands load in 10.3% of the edges, the entry
operands in 3.9%, and the products and every copy in 13.3% (run record "Gated clocks of the release 3.0
coefficient bank"). About a fifth of the product loads follow a change of the entries alone and leave
the product as it was. Gating on the product's own change would save those at the price of a 48-bit
compare a tap, which we did not build.

The clock tree builds the leaf buffers of every gated group below its gate, so they stop with it.

Release 3.1
-----------

Release 3.0 let the AXI slave run on for two cfg_clk edges after ``cfg_rst_n`` fell, until the
synchronized reset cleared it at ``G+3``. A write taken at ``G`` raised ``bvalid`` at ``G+1`` and a waiting
``rvalid`` stayed high to ``G+2``, both while ``cfg_rst_n`` was low, where AXI asks a slave in reset to
drive them low, and a response taken in those edges freed the readies. Release 3.1 closes the port as
the pin falls (section Resets). Every other register, port and behaviour is 3.0's, and REVISION reads
``0x0000_0301`` (major 3, minor 1), with bits 0, 8 and 9 on ``u_high``.

The port's enable comes from a synchronizer of its own, ``u_cfg_port_reset_sync``, whose two stages
(DFFASRHQNx1, RVT) ``cfg_rst_n`` clears at once and whose first stage takes a constant one. The enable
gates the port-open term and both response valids, and the slave's handshakes use the gated port
signals. So the readies and response valids are still cfg_clk register outputs through gates, and
the pin's only new timing path is a recovery check at the two stages, under the same 941 ps bound as
its path to the other synchronizer. Gating the port with the pin itself was tried first. Its paths to
the five outputs then had to be timed, a maximum delay from the pin counts the 1,030 ps output delay
against one core cycle, and a clocked path from an asynchronous pin with its hold cut fails the
sign-off's constraint check. The stages join no scan chain, like the other synchronizers' flops.
The timer does not propagate through a flop's clear arc, so the path from the pin through the cleared
stage to the five outputs carries no timing check. The AXI protocol asks only that the valids be low
during reset, and the bench checks that in every core cycle with the pin low.

Release 3.1 is laid out anew, as the block's fourth base layout, with 3.0's floorplan, outline, pins,
spare islands, flow, targets and release goals. A metal-only fix on 3.0's spares cannot make it, since
the islands hold no flop with an asynchronous clear. The bench gains ``test=cfg_reset_response``,
which fails on 3.0's RTL, and the sign-off a fault that holds the port enable high as 3.0 did. The
workload run is unchanged, so the power goal is judged on the same workload as in 3.0.

Cell list
---------

A script builds the approved list from the installed Liberty and LEF at build time. Among logic cells
it removes every drive with a fractional part and every 3-3-3 AO, OA, AOI and OAI gate; the HB hold
buffers go with the fractional drives, so hold is fixed with whole-drive buffers. Physical-only cells
(fill, tap, decap, FILLERxp5 among them) stay. Flops, latches and clock gates are LVT or RVT. SLVT is
kept to at most 35% of the instances, and a script checks every netlist from synthesis to the routed
database.

Verification
------------

The reference model (model/nle_model.py) is written from this specification and is bit-exact and
cycle-exact at the ports. It follows release 3.1, with the decision of every row of the interface
notes' requests table and the REVISION word. The self-checking top-level bench is written from this
specification by an engineer who did not write the RTL. It runs in the simulator that sign-off uses
and in ours. tb/ holds the 3.1 bench, which is 3.0's held bench (section Release 3.0, subsection Held
bench) with the run ``test=cfg_reset_response`` and the new REVISION word (section Release 3.1).
Every run that carries data prints ``FIGURE latency_cycles``, the workload run prints
``FIGURE symbols_per_cycle``, and the adaptation runs print ``FIGURE update_latency_cycles``, all
measured at the ports.
