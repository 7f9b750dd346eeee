Power of release 3.0
====================

.. include:: power_3_0/figures.rst

Release 3.0 gates the clocks of the coefficient bank's operand, product and copy registers and of
the snapshot's row write register (specification, section Release 3.0, subsection Clock gating). Each
tap has six gates (its weight operand, its product register and its four copies), one more serves the
table entry operands, and nine serve the row write register's address and its eight macro slices,
|bank_gates| in all. This record measures where the power of the routed release layout goes, with the
tables of the record "Power of release 2.1" and 2.1's figures beside them, and what each gated group
saved against the bound that the 2.1 record gave it.

Every figure below that is not marked otherwise comes from the release layout, commit |commit|, and
its whole sign-off. It gives |power| on the workload at TT, |power_change| below 2.1's |power_2_1|,
with setup slack |setup| and hold slack |hold|.

The trials
----------

Each trial is a routed layout of the 3.0 RTL, judged by the sign-off's power and slack checks
(``--only power,slack,goals``):

- T0, the 3.0 RTL with no new gating;
- T1, clock gating inferred by synthesis on the registers' load enables;
- T2, the per-tap gates of the RTL;
- T3, T1 and T2 together;

and the release layout, T2 with the row write gates and the base layout's other items (the clear
corner's blockages, the new grid stacks, a tie-high cell in each spare island), judged the same way
before its whole sign-off:

.. include:: power_3_0/trials.rst

Power is the sign-off's ``power_mw`` and its split in mW, slack is the worst over both modes and the
three corners, and cells are the sign-off's power table without fill, decap and tap cells. A run with
``--only`` measures no bench figures, so its goals check ends in error on every layout. The release's
own goals on slack and power are read item by item (setup at least +20 ps, hold at least +8 ps, power
at most 44.5 mW):

.. include:: power_3_0/trial_paths.rst

T2's worst hold is a scan link between two product copies at FF, the path that the design review
(section Release 3.0) expected gated branches to skew, at +12.1 ps against the goal of +8 ps. In the
release layout the same scan links read +12.2 ps at FF at worst, and the worst hold, |hold|, is an
FFE input. T0 misses the hold goal at an AXI input in shift mode, a path that the gating does not
touch.

T1 and T3 add what synthesis infers on load enables. Their 15 gates save less than 0.1 mW, within
the difference that a second placement of the same RTL makes, and the release leaves them out. The
row write register, which held most of the inferred gating's bound, could not be gated by synthesis
(its load enable holds a term of the configuration side), so the release gates it in the RTL, as its
last nine gates; that alone took the release from T2's figure to |power|.

The commit is that of each tree when the table was written, and every run was checked to have signed
off its tree's ``build/pnr/final.def``. The trees of T0 to T3 were rebuilt from their commits on the
day of this record and gave the power and slack of their first runs to the last digit.
``make power-trials POWER_TRIALS="T0=DIR ..."`` writes the table again from the trees' runs.

The run
-------

``make power-3-0 POWER_3_0_TREE=DIR POWER_3_0_RUN=RUN`` read, in DIR, a clean tree of the release
commit with the release layout (``build/pnr``), and in RUN the whole sign-off of the release run
(``--record``, SIGNOFF PASS) on the same final DEF, and wrote every table to ``build/power_3_0/``. It
took about 8 minutes. Its inputs were those of the 2.1 record, from the 3.0 tree:

- the run's per-instance power at TT and its figures;
- the run's activity of the gate-level workload run (``test=workload``, 3,653 cycles), per pin;
- the layout (``final.def``), its netlist (``nle.final.v``) and both extractions;
- an RTL run of the tree's own bench workload with the power probe, as in the 2.1 record.

The step refuses a run whose digest of ``final.def`` is not that of the layout folder, or whose power
check did not pass. ``inputs.txt`` in the output folder holds the tree's commit, the run's check
states and the digests of the files read. Without variables, the target reads this tree's layout and
its whole sign-off, so the release layout is measured by ``make power-3-0`` after ``make signoff``.

``make power-3-0-record POWER_3_0_BESIDE="T0=FOLDER ... T3=FOLDER" POWER_TRIALS="T0=DIR ..."``
writes the tables of this record into ``runs/power_3_0/`` from that output folder.
``POWER_3_0_BESIDE`` names the tables of T0 (commit |commit_T0|), T1 (commit |commit_T1|), T2
(commit |commit_T2|) and T3 (commit |commit_T3|), made the same way from their trees and trial runs,
with ``POWER_3_0_GROUPS=build/power_groups_3_0_trials.csv``: those trials were laid out before the
row write gates, so their group table, which a sed script (scripts/power_groups_3_0_trials.sed)
derives from the release's, keeps that register ungated on its load enable alone.
2.1's figures come from ``runs/power_2_1/``, which ``make power-2-1-record`` copies from the 2.1
record's run, unchanged.

Method
------

The method is that of the 2.1 record, with these additions:

- A gate of the RTL's (a bank gate in the tables, the row write gates included) belongs to the group
  whose registers it clocks. The trace goes through the gates as
  before, and every buffer below a bank gate counts with that gate's group, not with the tree's
  levels. The ``cfg_clk`` gate and the 16 macro clock gates stay with the tree, as in 2.1. Gates that
  synthesis infers (``clockgate$_N``, in T1 and T3) and the buffers below them form groups of their
  own, and the gates count with the unit of the registers that they clock.
- A register's clock duty is the pulses per cycle of its own clock at its nearest bank or inferred
  gate, and 1 for a register without one.
- A gate's duty is its pulses per core cycle on the workload, the toggle rate of its output in the
  sign-off's activity over that of ``clk``. The RTL duty beside it is the group's enable on the RTL
  run, with unknown values and the core reset counted as high.
- The enable logic is every cell whose outputs reach only the RTL gates' enable pins, the flag
  registers' data inputs (``weight_changed``, ``entries_changed``, ``product_loaded``) and other such
  cells. The compares ``weight_changing`` and ``entries_changing`` and the merges with the core reset
  fall there. Shared cells, such as the reset's buffers, do not.
- A gated group's cost is its registers' power, its gates and the buffers below them. Its 2.1 cost is
  its registers' power with their share of the leaf buffers' switching power, as the 2.1 bound counted
  it. The saving is the difference, and the bound is the 2.1 record's per-tap figure (M3) for the
  bank's groups and its load-enable figure (M1) for the row write register.

Power by group
--------------

.. include:: power_3_0/groups.rst

The clock tree's groups, the clock gates and the tree below the bank gates give the sign-off's clock
figure, and the other groups its sequential, combinational and macro figures, each within 0.01 mW.
The tree above the bank gates now holds the leaf buffers of the free-running registers alone, and the
bank registers' clock part has fallen with their duty.

Beside the other trials
-----------------------

T0 was routed from T2's parent commit, the same RTL without any new gate, so the difference between
T0 and the release is the gating with the noise of a second placement and the base layout's other
items. T0's trial run gives |power_T0|, and the release |beside_change| less; T2 (|power_T2|) has the
bank's 55 gates alone. T1 (|power_T1|) is the same RTL as T0 with |inferred_gates_T1| gates that
synthesis inferred, and T3 (|power_T3|) is T2's RTL with the same inferred gates:

.. include:: power_3_0/beside.rst

The clock part, the tree, the gates, the buffers below them and the enable logic are the gating's
part: against T0 the registers' clock part falls by 3.0 mW and the tree above the gates by 0.9 mW,
and the gates, the buffers below them and the enable logic take 0.35 mW back. The registers' data
part and the other combinational logic move with the placement, by up to 0.35 mW between these
layouts (T2's data part against T0's).

T1's and T3's inferred gates clock three small groups:

.. include:: power_3_0/inferred.rst

The snapshot's window read data never loads on the workload and the AXI read data seldom, so their
clock part falls to almost nothing, while the slicer's region history loads in nearly every cycle and
gains nothing. Synthesis took no enable of the snapshot's row write register, which held most of the
2.1 bound of inferred gating, because that enable has a term from the configuration side (the T1
tree's tools notes). The inferred gates save less than a tenth of a milliwatt, and T1's total
differs from T0's by the placement's noise. T3's bank gates, buffers below them and enable logic
draw what T2's do, so T3 ends below T2 mainly because its placement gave a tree with fewer buffers
above the gates and a smaller data part.

Gated groups
------------

.. include:: power_3_0/gated.rst

The gated groups save |saving|, the enable logic's cost included, against a bound of |bound|, about
|saving_share| of it. Each group loses a few percent of its bound for the same reasons:

- The registers still take their clock in every pulse. At |product_duty| for the products and copies,
  |weights_duty| for the weight operands and 3.83% for the row write register, that is the part which
  the bound left in place.
- The 64 gates draw |gate_mw|, where the bound took 0.56 uW a gate. Repair gave most of them the
  ICGx8DC cells in LVT, which draw |gate_uw_low| to |gate_uw_high| each (table below).
- |below| buffers below the gates draw |below_mw|. The bound put the gate after the leaf buffer and
  left the leaf buffers' internal power outside the group, while the layout placed one level of
  buffers below each product, copy and row write slice gate. These buffers scale with the duty too.
- The enable logic and the flags draw |enable_mw| (|enable_cells| cells and |flags| flag registers). The
  bound did not count them.

.. include:: power_3_0/gate_cells.rst

The duty itself is what the bound assumed. The row write register's group saves 0.778 of its
0.786 mW, the closest to its bound, because it loads in 3.8% of the cycles and needs no enable logic
of its own beyond one OR with the reset. The product and copy gates open at every change of the
tap's weight or of any table entry. The record "Gated clocks of the release 3.0 coefficient bank"
found that 21% of those loads leave the product unchanged, because only a table entry moved. An
enable on the product's own change would save that part, at the cost of a 48-bit compare a tap.

The tree below the gates by level:

.. include:: power_3_0/gated_tree_levels.rst

Clock tree by level
-------------------

The tree above the bank gates, beside 2.1's tree by level. The bank gates sit at the level given, and
the levels below them count with their groups above.

.. include:: power_3_0/clock_tree_levels.rst

Power by clock
--------------

A register's clock part depends on its cell, its place in the tree and, in 3.0, whether its clock is
gated. Means over each cell, from the run with no data toggle:

.. include:: power_3_0/clocks.rst

Power by unit
-------------

.. include:: power_3_0/units.rst

The bank's gates and enable logic count with the coefficient bank and every tree buffer with the
clock tree, as in 2.1.

Register groups
---------------

The groups of scripts/power_groups_3_0.csv, which are 2.1's with the gated groups' enables, their
gates and the flag registers. "Gated" counts the registers below a bank or inferred gate, the clock
duty is in pulses per cycle of the group's own clock, and the toggle rate is per register and core
cycle.

.. include:: power_3_0/registers.rst

The workload
------------

.. include:: power_3_0/workload.rst

The bench is held for the release, so the workload is 2.1's cycle for cycle.

The flow's analysis beside it
-----------------------------

OpenROAD's report_power on the same layout at TT with the sign-off's activity, as in 2.1, without the
specification's 12 mW:

.. include:: power_3_0/flow.rst

Checks
------

``make power-3-0`` fails unless all of its own checks pass (|checks| on the release, ``checks.txt``). They are
those of the 2.1 record, and these:

- every bank gate falls in exactly one gated group, every other gate is the ``cfg_clk`` gate, a macro
  gate or a gate that synthesis inferred, and each gated group has one gate for each of its enables;
- every register of a gated group hangs below one of that group's gates in the trace;
- every gate's output has activity, and its duty agrees with the group's enable on the RTL run within
  0.01 pulses a cycle;
- the enable logic is found, with every gate's enable pin and every flag's data input;
- the 2.1 tables give a bound for every gated group, and their groups add up to 2.1's power.

On a layout without bank gates (T0, T1) the gated checks are left out, and the flag group must find no
register. ``make power-3-0-fault`` plants five faults in copies of the inputs (tests/cases/power_3_0/),
and the checks must fail on each with the named check: the product group's gates taken as the weight
gates, the entry gate's name changed in the group table, the north copy's row removed from the 2.1
register table, one product gate's power raised to 0.1 mW in the instance table, and the product
group's enable taken as the weight operand's. Each failed as it must on the release layout::

    power 3.0: FAIL every bank gate in one group: 55 gates in the gated groups, 9 in two, first u_coef_bank.tap_clock[3].u_weight_gate.u_cell
    power 3.0: FAIL every clock gate placed: 63 bank gates, 0 inferred by synthesis, 18 configuration and macro gates, 1 in no group, first u_coef_bank.u_entry_clock_gate.u_cell
    power 3.0: FAIL 2.1 bound of bank north copy: saving_tap_enable_mw missing, gateable missing in the 2.1 register table
    power 3.0: FAIL groups add up: 43.3723 mW against the sign-off's power_mw 43.2748 (tolerance 0.01 mW)
    power 3.0: FAIL duty of bank product registers: gate level 0.1337, RTL run 0.1047 pulses a cycle (tolerance 0.01)

The same target then needs the inputs step to refuse a layout folder whose ``final.def`` has one line
more than the one the run signed off, and the record step to refuse the tables of the raised gate
power, whose checks failed. Both refused::

    power inputs: FAIL, the run signed off a final.def with digest 2a44a5804f4f..., the layout's is cfa510cfc0e2...
    power record: FAIL, the tables failed 3 of their checks, first: FAIL groups add up: 43.3723 mW against the sign-off's power_mw 43.2748 (tolerance 0.01 mW)

``make power-2-1`` was run again after the steps were shared, and gave the 2.1 tables and checks
unchanged.

What was not measured
---------------------

- The trials' figures come from trial runs, which judge power and slack alone; only the release layout
  had the whole sign-off.
- T0 to T3 were measured for the comparisons above. Their gated and register tables stand in their
  own output folders and are not part of this record.
- The macros have a typical view only, so their power is an estimate, and the specification's 12 mW
  is a fixed share.
- The saving of a group rests on 2.1's leaf buffer share, which counts switching power only, so the
  buffers' internal power that 2.1 spent on these registers is not in the 2.1 cost. T0 beside the
  release gives the layouts' whole difference.
- The duty is that of the held workload. Idle periods in the field, in which the bank holds its
  products, would lower every gated group's duty; no other workload was run.
- The enable logic is found by connection. Cells that also serve other logic are left out of it.
