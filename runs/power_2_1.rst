Power of release 2.1
====================

Release 2.1 signs off at 46.85 mW on the workload run at TT. We measured where that power goes, by
group, by unit, by clock tree level and by register group, with the workload's shape and each register
group's load duty and data toggle rate, and we bounded what the three clock gating measures of the
plan's section "Release 3.0" could save. Nothing in this record is a layout trial: no cell, net or
constraint changed, and every figure comes from the released layout and its own sign-off run.

The run
-------

``make power-2-1 RELEASE_2_1_TREE=DIR -j 3`` read, in DIR, the clean clone of commit ``ca6fb29`` that
made release 2.1 with ``make release``, whose whole sign-off had ended in SIGNOFF PASS (run record
"Release 2.1"), and wrote every table below to ``build/power_2_1/``. It took 7 minutes. Its inputs were:

- the sign-off's per-instance power at TT (``power/instances.tsv``) and its figures;
- the sign-off's activity of the gate-level workload run (``test=workload``, 3,653 cycles), per pin;
- the layout (``build/eco/final.def``), its netlist (``build/eco/nle.final.v``) and both extractions,
  the router's (``build/eco/final.spef``) and the sign-off's (``parasitics/TT.spef``);
- an RTL run of the 2.1 bench's workload in the simulator, with the sign-off's plusargs and period from
  the release's design file and a probe (scripts/power_probe.sv) bound into the top level that prints,
  every core cycle, the signals from which the load enables and the workload's shape are formed.

``release.txt`` in the output folder holds the SHA-256 of the final DEF, the instance table and the
activity file that were read.

Method
------

- Clock tree levels come from a trace of the layout (flow/power_clock_tree.tcl): from the ``clk`` port,
  through every buffer, inverter and clock gate, to the sinks. Level 1 is the cell on the root's net.
  The ``cfg_clk`` gate is a root of its own, and its tree counts from level 1 again.
- A register's clock part is its power with no toggle on its data pins and output: the sign-off's
  activity, with D, SI, SE and QN of every register given zero toggles and their static probability
  kept, read into an OpenROAD report_power on the same layout and the sign-off's extraction. The data
  part is the register's sign-off power less its clock part. The spare flops, whose D is tied, are the
  cross-check: their clock part equals their sign-off power to 0.01%.
- Units are the instance-name prefixes of the flat netlist (table below). Unnamed logic and repair
  cells (43,840) take the unit of the named cells that their outputs feed, each load pin weighing the
  same and unnamed cells passed through. The 695 whose outputs reach only ports take the unit of what
  drives them, and 3 of those that lie between ports alone take the unit of their ports.
- Register groups are listed with their RTL registers and their load enable, as the RTL writes it, in
  scripts/power_groups.csv. Load duty is the fraction of the group's clock cycles in which that enable
  is high on the RTL run; unknown values before the resets act count as high. ``cfg_clk`` groups count
  ``cfg_clk`` edges only. The toggle rate is the mean over the group of its QN toggles per core cycle
  from the sign-off's activity.

Each measure's saving at most is (1 - duty) x gateable - overhead, never below zero:

- gateable is the group's clock part plus its share of the leaf buffers' switching power (each leaf
  buffer's split evenly over the registers it drives), which a gate after the leaf buffer removes while
  it is shut. The leaf buffers' internal power, every level above them and the data part stay.
- overhead is one gate for every 32 registers, and at least one for each element (tap or entry) that
  has its own enable, each at the mean power of the 16 macro clock gates (0.56 uW). The enable logic
  (about three registers and a 12-bit compare a tap) and the hold multiplexers that inferred gating
  removes are not counted.
- M1, clock gating inferred on load enables, takes the load duty. M2, gating by the specification's
  enables, takes the bank's update enable for the accumulators and its refresh enables, the update or a
  coefficient write one, two and three edges earlier, for the operands, products and copies. M3, per-tap
  gating after R33, takes for tap ``k`` the cycles in which ``w[k]`` in use (operand register) or
  ``w[k]`` or any ``L[i]`` in use (products and copies, one and two edges later) changes, which a
  registered enable set at the accumulator's write can give with the update latency kept at 10 cycles.
  M2 and M3 enables are ORed with the core reset, as R35 requires.

Power by group
--------------

==================================  =========  ========  =====================================
group                               instances  mW        notes
==================================  =========  ========  =====================================
macros, own Liberty power           8          2.650     typical view only, an estimate
macros, the specification's share   8          12.000    1.5 mW a macro
clock tree ``clk``, levels 1 to 6   327        4.299     level 5 (274 leaf buffers) 3.770
clock tree ``cfg_clk``, levels 1-4  25         0.158     level 4 (20 leaf buffers) 0.119
clock gates                         17         0.010     ``cfg_clk`` gate and 16 macro gates
registers, clock part               8,292      9.823
registers, data part                8,292      5.730
combinational                       44,396     12.183    logic, repair, hold, ports, spare gates
fill, decap and tap cells           68,345     0
total                                          46.853    the sign-off's power_mw 46.853
==================================  =========  ========  =====================================

Leakage is 1.101 mW in all, 1.031 mW of it in the macros and 0.070 mW in standard cells. The groups
give the sign-off's clock (4.467), sequential (15.553), combinational (12.183) and macro (14.650)
figures to 0.0001 mW.

Clock tree by level
-------------------

========  =====  =======  =====  =========  =====================  ========
clock     level  buffers  gates  registers  macro clock pins       mW
========  =====  =======  =====  =========  =====================  ========
clk       1      1                                                 0.011
clk       2      1        1                                        0.020
clk       3      4                                                 0.079
clk       4      31                                                0.408
clk       5      274      16                                       3.770
clk       6      16              8,006                             0.011
clk       7                                 16
cfg_clk   1      1                                                 0.004
cfg_clk   2      1                                                 0.008
cfg_clk   3      3                                                 0.026
cfg_clk   4      20                                                0.119
cfg_clk   5                      286
========  =====  =======  =====  =========  =====================  ========

The ``cfg_clk`` gate sits at ``clk`` level 2. Every ``clk`` register hangs from a level 5 buffer, and
the 16 level 6 buffers are the macro clock buffers after the macro gates. The spare
flops sit on the same leaf level as every other register of their clock: no level serves them alone,
and only six ``cfg_clk`` leaf buffers (0.025 mW) drive spare flops and nothing else. The buffers that
drive registers or macro clocks draw 3.900 mW of the tree's 4.457 mW, and those above them 0.557 mW.
By name, the 306 ``clkbuf_leaf`` cells draw 3.936 mW, since 12 of them, at level 4, drive the macro
clock gates.

Power by clock
--------------

A register's clock part depends on its cell and its place in the tree. The figures below are means
over each cell, from the run with no data toggle:

==========  =====================  =========  =================
clock       cell                   registers  clock part, uW
==========  =====================  =========  =================
clk         SDFHx1 RVT             5,522      1.191
clk         SDFHx1 LVT             1,857      1.225
clk         SDFHx2 RVT             429        1.194
clk         SDFHx4 LVT             49         1.869
clk         spare flop, sign-off   37         1.285
cfg_clk     SDFHx1 RVT             228        0.642
cfg_clk     spare flop, sign-off   37         0.645
==========  =====================  =========  =================

The spare flops' clock part (1.285 and 0.645 uW) equals their sign-off power, which confirms the
plan's 1.28 and 0.64 uW. It is not the figure of a typical register, though: the ``clk`` registers of
the same cell average 1.19 uW, and the spares stand 8% above them. Why was not analysed; the spares'
clock pin slews were not read.

Power by unit
-------------

==================  =========  =========  ============  ==============  ========  ===========
unit                instances  registers  register mW   of it clock mW  total mW  prefix
==================  =========  =========  ============  ==============  ========  ===========
25 symbol paths     20,393     2,976      7.260         3.570           14.106    ``g_path[j].``
slicer              3,636      768        1.930         0.898           3.507     ``u_level_slicer.``
coefficient bank    13,742     2,542      3.266         3.062           4.279     ``u_coef_bank.``
LMS engine          7,989      1,104      2.106         1.324           4.138     ``u_lms_engine.``
snapshot            4,568      565        0.739         0.719           16.059    ``u_snapshot.``
register file       684        146        0.098         0.098           0.107     ``u_regs.``
AXI slave           961        106        0.069         0.068           0.102     ``u_axi_slave.``
spares              709        74         0.071         0.071           0.074     ``spare_iNN_``
clocks and resets   31         11         0.014         0.013           0.024     see below
clock tree          352                                                 4.457     traced
fill, decap, taps   68,345                                              0         ``FILLER_ TAP_ PHY_``
==================  =========  =========  ============  ==============  ========  ===========

The snapshot holds the macros (14.650 mW with the specification's share). Each symbol path draws
0.527 to 0.608 mW (``units.csv``), by path ``g_path[j]``:

====  ========  ====  ========  ====  ========  ====  ========  ====  ========
path  mW        path  mW        path  mW        path  mW        path  mW
====  ========  ====  ========  ====  ========  ====  ========  ====  ========
0     0.608     1     0.594     2     0.563     3     0.550     4     0.574
5     0.544     6     0.563     7     0.533     8     0.579     9     0.557
10    0.541     11    0.584     12    0.550     13    0.562     14    0.581
15    0.565     16    0.543     17    0.579     18    0.527     19    0.565
20    0.564     21    0.580     22    0.547     23    0.565     24    0.588
====  ========  ====  ========  ====  ========  ====  ========  ====  ========

Clocks and resets are ``u_cfg_clock_gate.``,
``u_core_reset_sync.``, ``u_cfg_reset_sync.``, ``cfg_clock_enable``, ``core_reset_delay`` and
``rst``. Unnamed cells (``_N_``, ``rebufferN``, ``holdN``, ``remapN``, ``inputN``, ``outputN``,
``load_slewN``) are placed by connection, as the method says. Clock tree cells are taken from the
trace whatever their name (the ``cfg_clk`` tree's are ``clkbuf_N__008731_``).
The register file's read multiplexer feeds the AXI slave's read data registers, so it counts there.

The workload
------------

=============================  ======  ========
cycles of the RTL run          count   fraction
=============================  ======  ========
all                            3,653   1
sweep busy                     3,208   0.878
capture busy                   129     0.035
both                           0       0
neither                        316     0.087
core reset high                10
core reset unknown             6
update enable high             3,192   0.874
coefficient writes             12
=============================  ======  ========

The RTL run has the gate-level run's 3,653 cycles. It wrote the nine weights and three table entries,
captured 128 rows, swept them and read the coefficients back, so the engine and the bank's update
chain are busy in 88% of the cycles, as the plan said.

In use, each weight changed at 348 to 402 edges and each table entry at 48 to 61, so a tap's product
and copy registers take a new value at 459 to 521 edges (13.5% of the cycles), for all the sweep's
3,192 updates. Most updates move an accumulator by less than the 8 bits below the value in use.

Register groups
---------------

Duties and savings at most in mW, M1 to M3 as in the method; ``--`` where a measure does not apply.
The toggle rate is per register and core cycle.

==================================  =======  =====  ======  ========  =========  =========  ========  =======  ======  ======  ======
group                               clock    flops  mW      clock mW  load duty  spec duty  tap duty  toggle   M1 mW   M2 mW   M3 mW
==================================  =======  =====  ======  ========  =========  =========  ========  =======  ======  ======  ======
reset and phase registers           clk      9      0.013   0.011     1.000      --         --        0.112    0.000   --      --
configuration reset synchronizer    cfg_clk  2      0.001   0.001     1.000      --         --        2.7e-04  0.000   --      --
slicer input registers              clk      451    1.100   0.527     1.000      --         --        0.499    0.000   --      --
slicer region registers             clk      301    0.791   0.352     1.000      --         --        0.498    0.000   --      --
slicer region history               clk      16     0.038   0.019     0.991      --         --        0.495    0.000   --      --
path rank 3 partial sums            clk      2125   5.233   2.570     1.000      --         --        0.453    0.000   --      --
path rank 4 sum                     clk      275    0.664   0.324     1.000      --         --        0.455    0.000   --      --
path rank 5 transit                 clk      275    0.737   0.324     1.000      --         --        0.455    0.000   --      --
path rank 6 output                  clk      301    0.625   0.352     1.000      --         --        0.492    0.000   --      --
bank step copies                    clk      10     0.017   0.017     1.000      --         --        8.2e-05  0.000   --      --
bank weight accumulators            clk      180    0.308   0.218     0.878      0.878      --        0.170    0.030   0.030   --
bank table accumulators             clk      54     0.080   0.067     0.878      0.878      --        0.092    0.009   0.009   --
bank weights in use                 clk      108    0.142   0.136     1.000      0.881      0.105     0.024    0.000   0.016   0.151
bank entries in use                 clk      30     0.050   0.050     1.000      0.881      0.017     0.003    0.000   0.006   0.058
bank product registers              clk      432    0.534   0.515     1.000      0.881      0.135     0.018    0.000   0.071   0.561
bank south copy                     clk      432    0.534   0.515     1.000      0.881      0.135     0.018    0.000   0.070   0.557
bank middle copy                    clk      432    0.534   0.515     1.000      0.881      0.135     0.018    0.000   0.070   0.557
bank north copy                     clk      432    0.537   0.515     1.000      0.881      0.135     0.018    0.000   0.070   0.556
bank engine copy                    clk      432    0.530   0.515     1.000      0.881      0.135     0.018    0.000   0.070   0.556
engine sweep control                clk      17     0.026   0.020     1.000      --         --        0.126    0.000   --      --
engine row register                 clk      500    0.805   0.585     1.000      --         --        0.227    0.000   --      --
engine row gap mark                 clk      1      0.001   0.001     0.036      --         --        0.000    0.001   --      --
engine e0 symbol stage              clk      22     0.044   0.026     1.000      --         --        0.358    0.000   --      --
engine e1 region history            clk      35     0.092   0.047     1.000      --         --        0.424    0.000   --      --
engine fill count                   clk      4      0.005   0.005     0.877      --         --        0.001    0.000   --      --
engine sample parity count          clk      16     0.021   0.021     0.005      --         --        0.000    0.025   --      --
engine estimate parity count        clk      16     0.021   0.021     0.005      --         --        0.000    0.025   --      --
engine e2 partial sums              clk      85     0.190   0.103     1.000      --         --        0.407    0.000   --      --
engine e3 soft value                clk      11     0.024   0.013     1.000      --         --        0.398    0.000   --      --
engine e4 error and weight sums     clk      60     0.163   0.081     1.000      --         --        0.403    0.000   --      --
engine e5 gradients                 clk      259    0.572   0.307     1.000      --         --        0.407    0.000   --      --
engine error monitor stages         clk      34     0.070   0.042     1.000      --         --        0.284    0.000   --      --
engine error monitor sums           clk      44     0.073   0.053     0.878      --         --        0.163    0.007   --      --
snapshot capture control            clk      6      0.008   0.008     1.000      --         --        3.2e-04  0.000   --      --
snapshot capture row count          clk      8      0.010   0.010     0.036      --         --        0.009    0.012   --      --
snapshot row write register         clk      519    0.680   0.660     0.035      --         --        0.017    0.786   --      --
snapshot window read data           clk      32     0.041   0.041     0.001      --         --        0.000    0.051   --      --
configuration registers             cfg_clk  111    0.072   0.072     0.005      --         --        4.2e-05  0.091   --      --
register file command toggles       cfg_clk  4      0.003   0.003     0.013      --         --        9.6e-04  0.003   --      --
register file reset delay           cfg_clk  1      0.001   0.001     1.000      --         --        5.5e-04  0.000   --      --
coefficient write data              cfg_clk  25     0.016   0.016     0.007      --         --        0.001    0.021   --      --
register file command edges         clk      5      0.006   0.006     1.000      --         --        7.7e-04  0.000   --      --
AXI control                         cfg_clk  12     0.008   0.008     1.000      --         --        0.031    0.000   --      --
AXI write address                   cfg_clk  12     0.008   0.008     0.008      --         --        5.7e-04  0.010   --      --
AXI write data                      cfg_clk  36     0.023   0.023     0.008      --         --        9.8e-04  0.029   --      --
AXI read address                    cfg_clk  12     0.008   0.008     0.085      --         --        5.7e-04  0.009   --      --
AXI read decision                   cfg_clk  2      0.001   0.001     0.085      --         --        0.000    0.001   --      --
AXI read data                       cfg_clk  32     0.021   0.020     0.087      --         --        0.001    0.026   --      --
spare flops on clk                  clk      37     0.048   0.048     --         --         --        0.000    --      --      --
spare flops on cfg_clk              cfg_clk  37     0.024   0.024     --         --         --        0.000    --      --      --
==================================  =======  =====  ======  ========  =========  =========  ========  =======  ======  ======  ======

What each measure could save
----------------------------

=============================================  ========  ==========  =============================
measure                                        at most   registers   where
=============================================  ========  ==========  =============================
M1, inferred on load enables                   1.14 mW   1,124       row write register 0.79 mW
M2, the specification's enables (bank)         0.41 mW   2,532       products and copies 0.35 mW
M3, per-tap operand, product and copy gating   2.99 mW   2,298       products and copies 2.79 mW
=============================================  ========  ==========  =============================

M3 is the measure that pays: the bank's operand, product and copy registers (2,298, 2.86 mW) load in
every cycle but take a new value in 13.5% of them. Without the leaf buffers' share it saves at most
2.36 mW. M1 pays mainly in the snapshot's row write register, which loads only while a capture runs.
M2 gains little because the update enable is high in 87% of the cycles. M1 and M3 act on different
registers, so their bounds add, to about 4.1 mW on this workload. The symbol paths, the slicer and the
engine's stages load every cycle with data that toggles about 0.4 to 0.5 times a cycle, and none of
the three measures reaches them.

The plan's figures
------------------

=====================================================  ===================  ========================
figure of the plan's section "Release 3.0" and R33     plan                 measured
=====================================================  ===================  ========================
registers, with spare flops                            8,218 (8,292)        8,218 (8,292)
registers with a load enable                           1,144                1,144 (``$_DFFE_``)
product and copy registers, power                      2,160, 2.67 mW       2,160, 2.668 mW
the same, each                                         1.24 uW              1.235 uW
their toggle rate                                      about 0.018          0.0183
spare flop, clock alone, ``clk`` and ``cfg_clk``       1.28 and 0.64 uW     1.285 and 0.645 uW
flop clock power of the bank chain with operands       2.95 mW              2.76 mW (2.86 mW in all)
tree, and its leaf level                               4.46, 3.94 mW        4.457, 3.900 mW
tree above the leaves                                  about 0.5 mW         0.557 mW
sweep busy                                             3,208 of 3,653       3,208 of 3,653
a wrapper gate on the update and refresh enables       about 0.35 mW        0.41 mW
the tree's sixth level serves the spare flops          stated               not so (see the levels)
standard cell leakage at TT                            under 0.1 mW         0.070 mW
=====================================================  ===================  ========================

The plan's 2.95 mW counted 2,298 registers at the spare flop's 1.28 uW, but the bank's registers draw
less for their clock (1.19 to 1.23 uW by cell), so their clock part is 2.76 mW; with their share of
the leaf buffers it is 3.49 mW.

The flow's analysis beside it
-----------------------------

OpenROAD's report_power on the same layout at TT, with the sign-off's activity converted into
set_power_activity commands (scripts/power_activity.py, 224,443 pins and 901 ports, none missing) and
the functional constraints read (flow/power_report.tcl), without the specification's 12 mW:

==============================  ==========  ==========  =====  =====  =======  ======
analysis                        sequential  combinat.   clock  macro  leakage  total
==============================  ==========  ==========  =====  =====  =======  ======
sign-off                        15.553      12.183      4.467  2.650  1.101    34.853
flow, router's extraction       15.659      12.414      4.596  2.642  1.101    35.311
flow, sign-off's extraction     15.553      12.183      4.467  2.642  1.101    34.844
==============================  ==========  ==========  =====  =====  =======  ======

On the sign-off's own extraction the flow's analysis agrees to 0.009 mW, all of it in the macros:
the sign-off gives their pins 8 uW of switching power, which the flow's analysis gives as zero. That
cause was not traced further. On the router's extraction it reads 0.458 mW (1.3%) more, all in switching power (13.405 against
12.945 mW), because that extraction gives the nets more capacitance. The timer refused activity on the
``clk`` port and takes the clock's own, 2 toggles a period, which is the recorded rate.

Checks
------

``make power-2-1`` fails unless all 116 of its own checks pass (``checks.txt``): the RTL run has the
gate-level run's length; every cell of the netlist is in the power table; every register is a clock
sink of the trace, has a clock part and falls in exactly one register group, on the group's stated
clock; every group finds registers; every instance falls in exactly one unit and no prefix overlaps
another; the groups and the units each add up to the sign-off's power_mw within 0.01 mW, and the groups
give its clock, sequential, combinational, macro and leakage figures within the same tolerance; every
register has a QN activity; and no name of the converted activity is missing in either flow analysis.
``make power-2-1-fault`` plants three faults in copies of the inputs (tests/cases/power/) and the
checks must fail on each with the named check: a register group removed, a unit prefix that overlaps
the bank's, and one inverter's power raised to 0.1 mW in the instance table. Each failed as it must::

    power 2.1: FAIL unit prefixes: 432 instances match no prefix or more than one, first u_coef_bank.product_registers[0]$_DFF_P_
    power 2.1: FAIL every register in one group: 0 in two groups, 432 in none, first u_coef_bank.products_engine[197]$_DFF_P_
    power 2.1: FAIL groups add up: 46.9526 mW against the sign-off's power_mw 46.8526 (tolerance 0.01 mW)

What was not measured
---------------------

- The savings are bounds from this workload, not layout trials. Gate placement, the enable paths'
  timing, the gated tree's skew and hold, and the change in the leaf buffers' own power were not
  measured. The enable logic and the removed hold multiplexers are not counted.
- The workload keeps the engine busy in 88% of its cycles. Idle periods in the field, in which the bank
  holds its products, would raise every gating figure; no other workload was run.
- The macros have a typical view only, so their power is an estimate, and the specification's 12 mW
  is a fixed share.
- Register groups with several enables inside (the AXI control registers, the engine's sweep control,
  the capture control) are taken as loading every cycle. The configuration registers' enable does not
  resolve the byte strobes and the register index, so their duty is an upper bound.
- The RTL run is four-state and the sign-off's gate-level run two-state; their cycle counts agree, but
  the RTL toggles were not compared with the gate-level ones.
- Why the spare flops' clock part stands 8% above that of other registers of the same cell was not
  analysed.
