Gated clocks of the release 3.0 coefficient bank
================================================

Release 3.0 gates the clocks of the bank's operand, product and copy registers (specification,
section Release 3.0, and design review R33 and R35). Every tap has six gates: its weight operand, its
product register and its four broadcast copies (south, middle, north and engine). One more gate serves
the table entry operands. Commit 69411cb adds nine gates in the snapshot, on the row write register
(519 flops, no reset): one for its 7-bit address and one for each macro's 64-bit data slice, and
commit a02493c opens those nine in the core reset too, like the bank's. The bench sees none of these
clocks at the ports, so a probe of the project's own (scripts/gate_probe.sv) holds them, compiled
beside the bench's 11 runs. The figures below come from the RTL and probe of commit a02493c. The
bank's figures are the same as on commit c6b0e41, where the probe was first run. No netlist was
simulated.

The probe
---------

A counter is bound into every instance of the clock gate wrapper and places it in a group by its
instance path. A second part, bound into the top level, computes the expected pulse of each group at
every rising edge of ``clk`` from the register values of the cycle that the edge ends. It then compares
that with the pulses counted up to the next falling edge. Any extra or missing pulse fails the run and
names the group, and so does a clock gate that fits no group, a group without exactly one gate, an
unknown gated clock or a run with no edge judged. Judging starts at the first edge in the core reset.

=====================  ===============================================================================
group                  expected pulse at the edge that ends cycle t
=====================  ===============================================================================
weight operand, tap k  ``W[k] >>> 8`` differs from ``w[k]`` in use in cycle t
entry operands         ``A[i] >>> 8`` differs from ``L[i]`` in use in cycle t, for any i
product, tap k         ``w[k]`` or any ``L[i]`` in use took another value at the edge before
copy, tap k (each)     tap k's product gate passed the edge before
``cfg_clk``            ``cfg_clk_en`` was high in cycle t-1
row write address and  a capture row is accepted in cycle t (``capture_busy``, rows not yet full and
slice q (each)         the input valid), or the window load strobe ``window_write_load`` is high
=====================  ===============================================================================

Every gate of the bank and of the row write register also opens when the core reset is asserted in
cycle t, and every gate opens on ``scan_en``. The row write register has no reset, so in the reset it
takes the window word, which no macro write uses before the next load. The probe computes
their enable from the snapshot's capture state, its input valid and the register file's window load
strobe, not from the gates' own enable net. An edge in the core reset is counted neither as an operand
change nor as a product load for the edge after it, because that edge resets the operand, product and
copy registers together. The 16 macro clock gates are counted and reported, and ``make macro-clocks``
judges them.

Workload run
------------

All 11 runs pass, and ``make gate-clocks`` takes 19 s at 4 threads. The workload run judges 3,646
edges, the reset edges among them. "Idle" counts pulses after which the register holds the value it
had, outside the reset.

======================  ======  =======  ======  =====
group                   pulses  edges    duty    idle
======================  ======  =======  ======  =====
every weight operand    3,389   32,814   10.33%  0
every product           4,377   32,814   13.34%  938
every copy (each kind)  4,377   32,814   13.34%  938
entry operands          142     3,646    3.89%   0
``cfg_clk``             1,823   3,646    50.00%  -
row write address       138     3,646    3.78%   1
row write slice q       138     3,646    3.78%   0
(each of 8)
======================  ======  =======  ======  =====

Per tap, the weight operand's duty runs from 9.63% (tap 6) to 11.11% (tap 1), and the product's from
12.42% (tap 6) to 14.13% (tap 1). Each copy gate follows its product gate pulse for pulse. The full
table per tap stands in ``build/checks/gate_clocks/workload_duty.txt`` after the run. Each macro's read
and write clocks pulse 128 times.

The row write gates pulse exactly once for each of the workload's 128 captured rows and at each of
its 10 reset edges. Every load of the data slices changes them; the first capture row's address equals
the one that the reset left, so the address has one idle load. The eight slice gates gave the same counts as each other in every run. The runs
that fill the snapshot through the window show what the window adds:

=================  ===========  ===========  ===========  ==============
run                edges        row write    idle loads   macro 5 write
                                loads        of slice 5   clock pulses
=================  ===========  ===========  ===========  ==============
workload           3,646        138          0            128
adapt (each of 3)  16,647       4,106        2,048        256
snapshot           43,760       591          34           516
cfg_reset          6,804        666          8            640
core_reset         1,854        335          1            303
sweep_refusal      14,615       397          0            384
axi                5,053        144          3            128
slicer, revision   799, 1,152   10, 13       0            0
=================  ===========  ===========  ===========  ==============

The loads count the reset edges: 10 in most runs, 13 in ``test=sweep_refusal`` and
``test=revision``, 29 in ``test=core_reset``. The address gate and every slice gate load the same
number of times in each run. The idle loads of the address follow from a window fill writing 16 words
of one row: 3,969 of the 4,106 in an adaptation run.

Findings
--------

- Read literally, "the cycle after the product register loaded" includes the last edge of a core
  reset, at which the product gate is open. The RTL clears its load flags in the reset, so the copies
  do not pulse at the first edge after it. A probe that counted that edge as a load found 36 missing
  pulses (9 taps, 4 copies) at the first edge after every core reset, and nothing else, in all 11 runs
  (360 in ``test=core_reset``). Both registers hold zero there, so the function does not change. The
  probe now follows the RTL's reading, which the specification's text of the enables should state.
- 938 of the 4,377 product loads (21%) leave the product register as it was, and each gives four idle
  copy loads. Every one of them follows a change of the table entries alone, because ``P[k][3]`` is
  ``w[k]`` itself. With 48 flops a copy, that is 2.9% of each copy flop's cycles. An enable on the
  product's change would save them, at the cost of a 48-bit compare a tap.
- A window write loads the row write register at two core edges, because the write is decided for a
  whole configuration cycle and ``window_write_load`` has no ``cfg_clk`` term, while the macro is
  written at the second edge only. The second load repeats the first, so half of the window loads are
  idle (2,048 of 4,096 in each adaptation run, where 2,048 window words fill the snapshot).
- Every slice loads for every window word, while only the macro of that word is written. In the
  adaptation runs each slice loads 4,096 times for 256 writes of its macro. An enable that takes a
  window word at the first of its two edges, and into the slice of the word's macro alone, would cut
  that to 256, at no cost on the workload, which writes no window word.
- The product and copy registers no longer reload every cycle. A value that goes wrong there (after a
  scan test without a core reset, for example) stays until the tap's operand changes or the core is
  reset, where release 2.1 recovered within three cycles.

Faults and other checks
-----------------------

``make gate-clocks-fault`` patches three copies of the RTL (tests/cases/gate_clocks/) and takes 44 s:

.. code-block:: text

    gated clocks, test=workload: FAIL (exit 1) gate_clocks: FAIL 3159 mismatches, first tap 4 north copy: unexpected pulse, ...
    gate-clocks-fault: the runs failed on north_copy_gate_on naming tap 4 north copy:, as they must
    gated clocks, test=adapt_parity: FAIL (exit 1) gate_clocks: FAIL 525 mismatches, first tap 6 product: missing pulse, ...
    gate-clocks-fault: the runs failed on product_gate_entries_lost naming tap 6, as they must
    gated clocks, test=workload: FAIL (exit 1) gate_clocks: FAIL 3508 mismatches, first row write slice 5: unexpected pulse, ...
    gate-clocks-fault: the runs failed on row_slice_gate_on naming row write slice 5:, as they must

With tap 4's north copy gate held open, every run fails and names that group alone, while the bench
itself passes. With tap 6's product gate blind to entry changes, 9 of the 11 runs fail, most of them
also at the ports. ``test=snapshot`` and ``test=revision`` pass there, because no entry changes in
them. With slice 5's row write gate held open, all 11 runs fail and name that group alone, while the
bench passes every run, because the macro writes the register only in the cycle after a load. A trial
copy whose address gate missed the window strobe (not kept as a case) failed ``test=snapshot`` and
``test=axi`` with missing pulses of the row write address, and the bench failed there too. The
four-state check (``make xcheck``) passes on the RTL of commit a02493c with 33,087 checks, and ``make
xcheck-fault`` fails as it must.

Not checked: the gates' test enable, because the bench keeps ``scan_en`` low; any netlist; and the
gated tree's power, which needs the 3.0 layout. The probe takes ``window_write_load`` as the
register file gives it, so a wrong window decode that still reaches the row gates and the register
alike is left to the bench.
