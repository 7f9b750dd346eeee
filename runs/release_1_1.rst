Release 1.1
===========

Release 1.1 is commit f758d48. It adds the error monitor (SWEEP_ERROR and SWEEP_UPDATES) to the
routed and filled layout of release 1.0 as a functional ECO. The 1.0 sources stay as released and
rebuild the start layout byte for byte; the RTL and bench changes are patches in eco/, and
``make eco`` takes the change into the 1.0 database in stages (specification, section "Release 1.1 as
an ECO").

The run
-------

A clean clone of the commit, with an empty build folder, ran ``make release``:

==========================================  ==========  =========================================
step                                        minutes     result
==========================================  ==========  =========================================
1.0 layout, synthesis to GDS                4       same final DEF as release 1.0
1.1 synthesis, patch, ECO stages, GDS       11      one repair round, timing met
whole sign-off, ``--record``                35       SIGNOFF PASS
own checks and ECO report                   8      pass
release bars, ``--release``                 31      SIGNOFF PASS
hand-off views and their checks             15       pass
all                                         103
==========================================  ==========  =========================================

The ECO stages repeat exactly: the clean clone's final DEF has the same checksum as the one built in
the working tree at eight threads. Lines from the whole sign-off's report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 379 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor ...
    PASS  slack        36 of 36 items passed, 397 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  frozen       7 of 7 items passed, 430 s
            note: clock_tree: frozen.except allows 78 changes
    PASS  clocks       13 of 13 items passed, 1421 s
    PASS  drc          3 of 3 items passed, 1770 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 20333 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1854 s
            note: survivor 7 (all): ../../var/cache/nle-release11-build/eco/src/rtl/nle_clock_gate.sv:9: u_snapsho ...
    PASS  rtl          7 of 7 items passed, 1924 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor ...
            note: not a full proof: 547 of 26180 compare points rest on 20000 random cycles (u_coef_bank.product_r ...
    PASS  goals        8 of 8 items passed, 0 s
            note: the design's goal.claimed (25) is not judged
    PASS  faults       5 of 5 items passed, 160 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nle: 30 passed; not applicable: antenna, rebuilt, levels, record

and from the release bars, which also compared the figures with the recorded runs/signoff.csv::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 370 s
            note: clock_tree: frozen.except allows 78 changes
    PASS  slack        36 of 36 items passed, 394 s
            note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  equiv        6 of 6 items passed, 491 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor ...
    PASS  clocks       13 of 13 items passed, 1377 s
    PASS  drc          3 of 3 items passed, 1522 s
            note: black boxes with no layout, taken as their LEF pins: fakeregfile_128x64
            note: the deck ran on 40 of the die's 198 windows; --seed draws others
            note: 20333 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1614 s
            note: survivor 7 (all): ../../var/cache/nle-release11-build/eco/src/rtl/nle_clock_gate.sv:9: u_snapsho ...
    PASS  rtl          7 of 7 items passed, 1641 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 mor ...
            note: not a full proof: 547 of 26180 compare points rest on 20000 random cycles (u_coef_bank.product_r ...
    PASS  goals        8 of 8 items passed, 0 s
            note: the design's goal.claimed (25) is not judged
    PASS  faults       5 of 5 items passed, 123 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nle: 31 passed; not applicable: antenna, rebuilt, levels

The ECO
-------

=====================================  ==============================================================
step                                   result
=====================================  ==============================================================
equivalence before layout              patched 1.0 netlist equal to the 1.1 synthesis, register by
                                       register, 7 s; the sign-off's reference is the 1.1 synthesis
patch                                  496 cells (78 registers) and 34 reconnected register inputs;
                                       no start cell left driving nothing, so none removed
placement                              4,462 fill and decap cells removed in 6 um windows; new cells
                                       legalized with every start cell fixed
scan                                   16 scan buffers; chains of 513 and 514 flops
clock                                  the 78 registers on 23 existing leaf nets, at most four each
route                                  1,231 nets routed: 548 new, 136 whose pins changed, and 547
                                       held nets whose wires lay over a new cell's pin; no marker
repair (one round)                     14 new cells resized by the router's repair, no buffer; 44 nets
                                       rerouted; SS setup from -63.9 to +1.5 ps
grid                                   704 M7 pads of the macro grid split, cuts kept (2,816 V6 and
                                       2,816 V7 a net)
wiring against 1.0                     56,957 nets identical, 616 rerouted, 548 new, none removed;
                                       no held net differs
frozen figures                         cells added 512, removed 0, resized 0, moved 0; nets rerouted
                                       1,163; ports, pins, pin order, outline, placement and clock
                                       tree kept, the 78 new sinks excepted
=====================================  ==============================================================

Before and after
----------------

Slack by mode and corner comes from OpenROAD on the sign-off's extraction (flow/eco_slack.tcl, which
gives the sign-off's figures on the 1.0 layout exactly); the worst setup and hold are also the
whole sign-off's own.

=================================  ==========================  ==========================
figure                             release 1.0                 release 1.1
=================================  ==========================  ==========================
setup, func SS                     +29.5 ps, bank product      +1.5 ps, error monitor
                                   register                    accumulator
setup, func TT / FF                +276.5 / +321.9 ps          +238.9 / +298.7 ps
hold, func FF                      +8.8 ps, engine row         +3.0 ps, error monitor
                                   register scan input         square register scan input
hold, func SS / TT                 +30.5 / +18.5 ps            +22.1 / +11.6 ps
setup, shift SS / TT / FF          +866.0 / +892.7 / +905.2    +866.1 / +892.8 / +905.3
hold, shift FF / TT / SS           +8.8 / +18.5 / +30.5 ps     +3.0 / +11.6 / +22.1 ps
worst 1.0 setup endpoint           +29.5 ps                    +19.2 ps (same register)
port register skew, clock slew     7.8 ps, 23.6 ps             9.3 ps, 29.7 ps
power, workload at TT              46.5 mW                     46.8 mW
static IR drop, VDD / VSS          0.82% / 0.69%               0.82%, worst rail
routed standard cells              51,699                      52,211 (+512)
SLVT share                         7.7%                        8.4%, none sequential
scan chains                        508 and 509 flops           513 and 514 flops
coverage, lines and branches       100%, 99.5%                 100% (504), 99.5% (218 of 219)
mutants caught                     29 of 30, 20 of 20          29 of 30, 20 of 20
faults caught                      5 of 5                      5 of 5
whole sign-off, wall time          32 min                      35 min
=================================  ==========================  ==========================

The bank's worst setup endpoint of 1.0 lost 10.3 ps without any of its cells or nets changing: its
launching register sits on a clock leaf that took new registers, whose arrival rose by 6.5 ps and
whose slew by 5.7 ps, and one net of the path gained 1.1 fF beside rerouted wires.

How timing was closed
---------------------

The first ECO layouts missed setup at SS by up to 164 ps. Each cause was read from the paths and
fixed in the flow before the next run (runs.csv, rows eco_*):

- New flops followed their nearest chain flop, which left long scan wires on monitor outputs, and a
  chain far from the monitor put one on a datapath register (``g_path[15]``, -123.8 ps). The new
  flops now sit at the chains' starts behind a scan buffer.
- The monitor's 32-bit accumulator came from a synthesis that expected the flow's repair after
  placement; as synthesized it missed by 118.5 ps. Its gates now take SLVT, which left -6.9 ps for the
  repair.
- New registers created under plain names did not match the extracted parasitics, so 196 nets read
  as unextracted and timing looked better than it was (power and IR could not run). With the names
  escaped as the start database names them, the route left -63.9 ps, which one round of sizing and
  buffering of new cells closed.
- 64 of the new registers had joined one clock leaf, which broke the clock slew (96.8 ps at TT) and a
  port register's arrival (+48.9 ps from the mean) in the release run. A leaf now takes at most four.

DRC of the changed windows
--------------------------

The whole sign-off draws its 40 windows by the default seed. The ECO report marks 133 of the die's
198 windows as touched: they hold an added or removed cell, new fill, or a wire of a rerouted or new
net, or one of the split grid pads. Ten further draws, ``signoff run signoff/nle.toml --only drc
--seed N`` for N = 1 to 10, each with its own output folder, ran on the same layout (the working
tree's ECO layout, whose final DEF has the clean clone's checksum), two or three side by side.
scripts/eco_windows.py places each run's window cuts on the die's grid of 18 x 11 windows and marks
the touched ones it checked:

==========  ======================  ==========  ======================
draw        touched windows         result      wall time
==========  ======================  ==========  ======================
seed 0      29                      PASS        whole sign-off
seed 1      28                      PASS        11 min
seed 2      29                      PASS        14 min
seed 3      34                      PASS        13 min
seed 4      28                      PASS        14 min
seed 5      29                      PASS        13 min
seed 6      29                      PASS        10 min
seed 7      26                      PASS        12 min
seed 8      29                      PASS        19 min
seed 9      31                      PASS        20 min
seed 10     30                      PASS        17 min
==========  ======================  ==========  ======================

Together the eleven draws checked 107 of the 133 touched windows, with no marker in a judged rule.
Seeds 1 and 7, which failed M7.W.2 on the 1.0 layout (14 markers under seed 1), pass on 1.1 with the
grid pads split. After ten draws 26 touched windows stay unchecked:

- x2y3 (279 fill and decap cells replaced, 3 new nets, 48 rerouted) and x4y6 (45 fill cells
  replaced, 16 rerouted nets), beside the monitor;
- x0y0, x1y0, x3y0, x8y0, x0y1 and x13y1 at the south edge, with new or rerouted scan nets;
- x1y7, x9y7, x13y7, x2y8, x12y8, x13y8, x1y9, x2y9, x5y9, x10y9, x12y9, x13y9, x2y10, x3y10, x6y10,
  x9y10, x12y10 and x13y10, most over the macros, where only the split grid pads (VDD and VSS) or one
  to five rerouted nets changed. The split is the same in all 704 stacks; the draws checked 16 of
  the 32 windows that hold them.

Hand-off
--------

``make handoff`` on the same layout built every view from the ECO layout and passed its checks. The
hand-off SDC, in a plain timing session with the hand-off netlist and SPEF, gave the sign-off's worst
setup and hold slack within 0.001 ps in both modes at SS, TT and FF. The timing models gave each port
group's worst slack within 1 ps of the flat figure at SS and FF; single AXI input ports differ by up
to 18.3 ps, below the flat figure, as in release 1.0. The pins, the keep-out and the FFE pin order of
the abstract are those of 1.0.

What stays open
---------------

- 547 held nets were rerouted because their wires lay over new cells' pins; they are named in the
  route log and the ECO report. A narrower test of pin access would reroute fewer.
- The worst setup slack is +1.5 ps and the worst hold +3.0 ps, both in the monitor; the margins of
  1.0 (29.5 and 8.8 ps) are not kept.
- The flow's own final timing report times ``scan_en`` into the scan flops' SE pins, which neither
  sign-off mode does, and reads hold misses there up to 16.6 ps. ``scan_en`` is static in both modes.
- Mutant 7, the macros' typical-only views and the random-cycle points of the RTL comparison stand as
  in release 1.0.
