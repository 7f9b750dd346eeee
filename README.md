# nle: lane nonlinear equalizer

`nle` is the nonlinear equalizer of one PAM4 receive lane, between the linear FFE and the FEC decoder.
Every 941 ps core cycle it takes 25 symbols (8-bit sample, 10-bit linear estimate) and returns 25
symbols (10-bit soft value, 2-bit decision) six cycles later. The correction is a level-indexed memory
polynomial with nine nonlinear taps and a rank-one kernel, adapted by a decision-directed LMS engine
from a 3,200-symbol snapshot held in eight 128 x 64 register-file macros. Two read-only registers give,
for each LMS sweep, the sum of squared errors and the number of symbols that updated, and a third gives
the release number. Configuration is an AXI4-Lite slave on a half-rate clock made inside. The block is
one flat level in ASAP7 on the yield-approved cell list.

Release 2.1 (commit `ca6fb29`) is the released design, a metal-only fix of release 2.0, the block's
second base layout. It refuses a sweep command that meets a busy or pending sweep with SLVERR, adds
the REVISION register (0x0FC, reading `0x0000_0201`), and keeps the corner beside the keep-out as
clear as release 1.1's abstract did. The fix uses 21 of the 629 spare cells that 2.0 placed and
reroutes 62 nets; every base layer, the clock tree and the power grid are 2.0's.

This tree holds release 3.0, the third base layout, in work: its function is in rtl/ (2.1's, with
REVISION reading `0x0000_0300` from a tie cell pair a bit, so that a later fix changes the number in
metal alone), its bench is held for the whole release, and 2.1's power has been measured to set the
release's goal. Its layout is not made yet, so every layout figure below is 2.1's.

![final layout](doc/layout.png)

## Targets and results

Every figure below comes from release 2.1, whose layout a clean clone of commit `ca6fb29` rebuilt
by `make release`: the whole sign-off of that layout (run record "Release 2.1", figures in
runs/signoff.csv) unless the last column names another run. The make targets named there are those
of that commit.

| requirement | target | measured | run |
|---|---|---|---|
| sign-off | passes at these targets | SIGNOFF PASS, 29 checks, both modes at SS, TT and FF, with the frozen 2.0 start; `--release` SIGNOFF PASS, 30 checks, record compared | whole sign-off, release bars |
| core clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +52.9 ps, at a bank product register (release goal +20 ps) | sign-off slack, goals |
| hold | at SS and FF, 8 ps uncertainty | +12.3 ps (FF), +32.1 ps (SS) (release goal +8 ps) | sign-off slack, goals |
| configuration clock | a synchronous half of the core clock, no asynchronous clock | made by a gate at the root; 2 crossings, both reset synchronizers | sign-off crossings |
| scan shift | 100 MHz | setup +868.4 ps, hold +12.3 ps; all 16 chains shift in the routed netlist | sign-off slack; `make eco-checks` |
| FFE input delay | 376 ps | worst input slack +305.6 ps (SS setup), +12.5 ps (FF hold) | `make check-handoff` |
| FEC output delay | 470 ps | worst output slack +284.3 ps (SS setup), +47.9 ps (FF hold) | `make check-handoff` |
| AXI delay | 1,030 ps each way | inputs +503.4 ps, outputs +547.3 ps (SS setup) | `make check-handoff` |
| latency, input to output | at most 6 cycles, fixed | 6, no spread | bench, every data run |
| update latency | at most 12 cycles | 10 | bench, `test=adapt` |
| throughput | 25 symbols a cycle | 25 | bench, `test=workload` |
| starting utilization | 53% | 53.35% (53.83% with the 629 spare cells), release 2.0's netlist | floorplan check |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 1.19% (8.3 mV) on VDD, 0.75% on VSS, at 46.9 mW (macros 14.6 mW) | sign-off power, ir |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7; straps on M8 and M9; the fix routes on M2 and M3 | sign-off routing; ECO comparison |
| outline | about 1.6:1, long side east-west | 173.502 x 108.54 um (1.60:1), 18,832 um2, the locked goal | sign-off goals; floorplan check |
| keep-out | 25 x 25 um at the north-east corner, nothing below M8 | no row, cell, pin or wire below M8 there; the abstract clear from release 1.1's corner (148.446, 83.291) um | floorplan check; `make dropin-final` |
| pins | FFE west in pin order, results east, AXI, clocks and scan south | 451 west in the FFE's order, 301 east, 149 south; every pin as in release 1.1's abstract | floorplan check; `make dropin-final` |
| instances | about 50,000 | 52,428 routed standard cells without fill, tap, decap or spare cells (+4.9%); 53,057 with the spares (+6.1%) | `make eco-checks` |
| nonlinear taps | planned 9, 7 to 11 accepted | 9 | specification, section Size |
| cell list | no instance off the list on any netlist | none, on the 2.1 synthesis, the patched netlist, the routed netlist and the routed DEF | `make eco-checks` |
| SLVT | at most 35%, none sequential or clock gate | 8.7%, none | `make eco-checks` |
| bench | sign-off's coverage and mutant bars | 100% lines (507), 100% branches (221); mutants 29 of 30 and 20 of 20; 11 runs, `test=sweep_refusal` and `test=revision` new | sign-off coverage, mutants |
| faults | each caught by its test | 16 of 16 (5 design review, 7 error monitor, 4 of release 2.1), planted in the patched sources | sign-off faults |
| metal-only fix | no cell added, removed, moved or resized; rerouted nets within the bound written before the route | 0, 0, 0, 0; 62 nets of a bound of 62 (41 rerouted, 21 new); V0, V7 to V9, M8, M9 and Pad unchanged | sign-off frozen, goals |
| spare cells | islands with every kind and both clocks' flops, within reach of every cell | 37 islands, 629 cells; 21 gates used in 9 islands, 497 gates free; worst cell 17.6 um from its island (reach 20 um) | `make eco-checks` |
| hand-off | GDS, LEF, SS and FF models, pin order, list script | all built from the 2.1 layout; SDC gives the sign-off's slack within 0.052 ps; each port group's worst slack in the models within 0.69 ps of flat (single AXI input ports up to 18.1 ps); pins, outline and the keep-out corner as release 1.1's abstract, on the placed and the hand-off abstracts | `make handoff`, `make dropin-final` |

The picture is release 2.0's layout, whose cells, clock tree and grid 2.1 keeps; doc/eco_2_1.png
shows the 2.1 fix over it (21 spare gates and 62 nets, run record "Release 2.1").

## Release 3.0 in work

Made in this tree, each figure from the run named:

| item | result | run |
|---|---|---|
| function | 2.1's, REVISION `0x0000_0300` (major 3, minor 0); model follows (62 model tests) | `make model-test` |
| REVISION pairs | 16 pairs of TIEHIx1 and TIELOx1 kept through synthesis, placed fixed and abutted 0.27 to 0.44 um from their read data registers (reach 3 um); bit nets as synthesis wrote them | `make revision-ties` and its 7 faults (run record "Revision tie pairs in the release 3.0 placement") |
| equivalence | the placed netlist EQUIVALENT to rtl/; a copy reading 0x0301 fails at `s_axi_rdata[0]`; the sign-off's RTL comparison on the placed layout sees the same | `make equiv-placed`, `make equiv-placed-revision-fault`; same run record |
| bench | 11 runs pass; coverage 100% of 508 lines and 223 branches; mutants 29 of 30 (survivor 7, macro 5's write clock gate held on, which `make macro-clocks` catches) and 20 of 20 | `make bench` |
| faults | 17 of 17 caught by their runs (2.1's rebased onto rtl/, and bit 8 on the wrong cell of its pair), in 598 s at 6 jobs, outside CI | sign-off faults, `--only lock,design,faults` |
| placement | flow through placement with the pairs: worst setup -9.1 ps, TNS -23.8 ps at ideal clocks, as without the pairs; early sign-off PARTIAL with its 5 checks passing | `make place early` |
| clear corner and tie-high spares | M1 to M7 blocked one spacing inside 2.1's clear corner, which holds 1.1's; no wire below M8 there after a route of c6b0e41's RTL; placed and hand-off abstracts pass the drop-in check against the pin tables of 1.1 and 2.1; 37 islands of 18 cells (666) with a TIEHIx1 each | `make dropin dropin-final spares-final`, `make floorplan-fault spares-fault` (run record "Clear corner and tie-high spares in the release 3.0 layout") |
| power of 2.1 | 46.85 mW at TT by group, unit, clock tree level and register group; bounds: inferred gating 1.14 mW, the specification's bank enables 0.41 mW, per-tap gating 2.99 mW | `make power-2-1` (run record "Power of release 2.1") |
| power goal | at most 44.5 mW at TT on the held workload, 2.1's targets and margins kept | specification, section Release 3.0 |
| power of the 3.0 trials | T2 (per-tap gates, commit `c6b0e41`) 44.24 mW at TT, setup +45.9 ps, hold +12.1 ps; its gated groups save 2.77 mW of a 2.99 mW bound; T0 (no new gating) 46.64 mW, T1 (inferred gating) 46.84 mW, T3 (both) 43.89 mW, its bank gates as T2's and its tree above them smaller | trial sign-off runs (`--only power,slack,goals`), `make power-3-0` (run record "Power of release 3.0") |
| gated clocks | the bank's 55 gates, the snapshot's 9 row write gates and the `cfg_clk` gate pulse exactly at their enables in all 11 bench runs of commit `69411cb`; on the workload the weight operands pulse in 10.33% of the edges, the products and each copy in 13.34% (21% of those loads idle), the entry operands in 3.89%, the row write address and each slice in 3.51% (128 loads, none idle); all 3 planted gate faults caught | `make gate-clocks`, `make gate-clocks-fault` (run record "Gated clocks of the release 3.0 coefficient bank") |
| CI | 14 steps pass in 16.8 minutes on a clean clone of commit `53617ff` with an empty HOME | `.ci/run` |

The bench (tb/ and tests/cases/k9/) stands as commit `909c307` made it and is held unchanged until 3.0
is released. Not yet made: any power measure (clock gating) in rtl/ or the flow, the 3.0 clock tree,
route and sign-off. Design review rows R33 to R35 name the runs that will
cover them.

## Status

Closed: the sign-off passes release 2.1. A clean clone of commit `ca6fb29` ran `make release`: the 2.0 layout
rebuilt to its recorded hash, the ECO, the whole sign-off with its frozen table, the release's margin
goals (setup at least +20 ps, hold at least +8 ps) and the ECO's own goals (no cell added, removed,
moved or resized, at most 62 nets rerouted) in SIGNOFF PASS, the release bars in SIGNOFF PASS, the
project's own checks and their faults, the hand-off views with their checks, and the drop-in check
on the placed and the hand-off abstracts. The `dropin` item of release 2.0 is closed.

Open items, each written down where it is measured:

- The grid of releases 2.0 and 2.1 gives 3,861 markers over 23 draws of the deck in two rules that
  the sign-off does not judge, V7.M8.AUX.2 (2,252) and V5.M6.AUX.2 (1,609): the macro stacks put four
  cuts under one M6 bar and one M8 bar, and the rails of a strap's own net land their V7 inside the
  M8 strap (run record "Release 2.0", section DRC). A grid change would change the M6, M8, V5 and V7
  masks, so 2.1 keeps them. The 3.0 grid script draws its stacks without them (run record "Release
  3.0 grid").
- Spacing rules that the technology LEF does not give the router (M1 to M3 line-end spacings, M4.S.5
  and M5.S.5, V6.S.1-2-3 among them) leave markers beside router wiring and, 163 of them, beside grid
  pads; they are listed, not fixed by hand.
- The deck's draws on the 2.1 layout checked 39 of the 41 windows that the fix touched, in 17 draws that all passed; x16y8 and x15y9, beside the keep-out's corner where the drop-in's two nets were rerouted, stay unchecked (also in 2.0's 23 draws), and 7 of the 24 draws that the plan allows were not run (run record "Release 2.1", section DRC).
- The fix changes the M2 to M7 and V1 to V6 masks: it routes on M2 and M3 only, but the nets that it
  reroutes lose the M4 to M7 pieces that they had. V0, M1 and the layers from V7 up are 2.0's.
- The patch takes 21 spare gates (the plan expected about five for the read decode alone), and the
  binding measures reach only to what a gate drives, so some input wires run about 20 um.
- The clock tree gained a level for the 74 spare flops in 2.0, so the mean insertion delay at SS is
  11.1 ps (`clk`) and 13.1 ps (`cfg_clk`) above release 1.1's, beyond the 10 ps that the
  specification aims at. 2.1 keeps 2.0's delays (equal to the clock report's 0.1 ps step).
- One mutant survives the sign-off's mutants check: macro 5's write clock gate held on. It changes
  nothing at the ports, and the sign-off's bench may look only at the ports. `make macro-clocks`
  holds every macro clock pulse to its edge, and `make macro-clocks-fault` shows the runs failing on
  that case. No mutant of the sign-off's draw lands on the lines that 2.1 changes; four faults stand
  in for them.
- The macros have typical timing and power views only, so their paths carry a 10% derate and the
  macro power and IR figures are estimates.
- The sign-off's RTL comparison rests 547 compare points (the bank's product registers) on random
  cycles.
- In the timing models single AXI input ports read up to 18.1 ps from the flat figure (integration
  notes, Port timing); each port group's worst slack is within 0.69 ps.
- The placement departs from the floorplan plan: the symbol paths fill the eastern third, with the
  bank and the engine west of them (run record "Placement by unit against the floorplan").
- Synthesis warns (SV-276) about reads past small register arrays in unused branches of nle_regs; the
  RTL is left as release 1.1 had it, and the 2.1 proof finds no difference there.
- The spare check's count of covered spare pins reads only M2 wires over each pin's M1 shape with
  default widths.
- The sign-off's `nets_rerouted` bound (62) was a number in 2.1's signoff/nle.toml; `make eco-bound` held it
  to the count of build/eco/bound.txt, which the binding and the drop-in step write before the route.

Open points of the release 3.0 work so far:

- The gated clock runs never raise `scan_en`, so the gates' test enable is unchecked there. They
  count a reset edge as no load, as the RTL does. A product load after a change of the table entries
  alone often leaves the product as it was (938 of 4,377 loads on the workload), and the four copies
  then load the same value. Gated product and copy registers keep a wrong value until their operands
  change or the core is reset. A window write loads all eight row write slices at both core edges of
  its decision, though one macro is written once, so a window fill gives 16 slice loads per macro
  write (run record "Gated clocks of the release 3.0 coefficient bank").
- `make equiv-placed-revision-fault` holds the read address at 0x0FC: with every input free the proof
  of the 0x0301 copy ended without an answer after 2.7 minutes. The sign-off's RTL comparison on the
  placed layout saw the same copy fail at `s_axi_rdata[0]` with nothing held.
- The read data registers are not fixed, so a later stage could move one away from its pair. The
  revision tie check runs on the placed DEF only until the 3.0 layout is routed. Its "pulled apart"
  fault case puts a cell off the site grid, which a real layout never does.
- Coverage leaves out code that a constant switches off, among it the wrapper's choice of cell; the
  fault that puts bit 8 on its TIELO checks that choice through `test=revision`.
- The power measurement of 2.1 has one workload, on which the engine is busy in 88% of the cycles.
  Its register groups with several enables inside (AXI control, sweep and capture control) count as
  loading every cycle, the configuration registers' duty is an upper bound, the RTL run's toggles
  were not compared with the gate-level run's, unit assignment by fan-out puts the register file's
  read multiplexer in the AXI slave, and why the spare flops' clock part stands 8% above that of
  other flops of their cell was not analysed. The flow's report_power differs from the sign-off's by
  0.009 mW of macro pin switching, not traced.
- The sign-off's faults group and `make power-2-1-fault` stay out of CI: the first takes about 10
  minutes, and the second needs a signed-off 2.1 tree. Both were run on this tree's sources.
- The default path of `make power-2-1`, which clones `ca6fb29` and signs it off when no release tree
  is given, has not been run; the record read the sign-off run of the release's own clean clone.

## Releases

| release | commit | contents | rebuilt by |
|---|---|---|---|
| 3.0 | in work | 2.1's function with a metal-programmable REVISION, laid out anew with less power | not yet laid out |
| 2.1 | `ca6fb29` | 2.0 with the refused sweep answered SLVERR, the REVISION register and the drop-in corner mended, as a metal-only fix on 2.0's spare cells | `make release` from a clean clone (run record "Release 2.1") |
| 2.0 | `9db7abd` | 1.1's function laid out anew on 1.1's outline and pins, with 629 spare cells, drawn grid stacks and the margins restored | `make release` from a clean clone of that commit (run record "Release 2.0"); this tree rebuilds its layout as the start of 2.1 |
| 1.1 | `f758d48` | 1.0 with the error monitor (SWEEP_ERROR, SWEEP_UPDATES), made as a functional ECO on the 1.0 layout | `make release` from a clean clone of that commit (run record "Release 1.1" there) |
| 1.0 | `8790f0e` | the first signed-off layout | `make release` from a clean clone of that commit (run record "Release 1.0") |

Release 2.1 replaces 2.0 and 1.1 in the module floorplan: pins, outline, keep-out, port budgets and
insertion delays are 2.0's, and its abstract passes the drop-in check against release 1.1's pin
table. Firmware tells it apart by reading REVISION (integration notes, section Releases). Every
release is rebuilt from a clean clone of its own commit with `make release`: 2.1's rebuilds the 2.0
layout, holds it to the recorded hash and makes the fix, with the patch files that stand in that
commit.

RTL freeze: commit `528d667`, with the outline that the locked limits now hold. Changes since:

- commit `2bb38e0`: the engine stops at a configuration reset (design review R17); in release 1.0.
- commit `5aa93fa`: the error monitor, which gives firmware the sum of squared errors and the update
  count of each sweep. It was release 1.1's patch to a copy of the RTL and is now in rtl/, with the
  bench's changes in tb/, so that release 2.0 lays the function out anew.
- commit `7d6925f`: release 2.1's refused sweep command and REVISION register, which 2.1 applied as a
  patch to a copy, are now in rtl/ with REVISION reading `0x0000_0300` from tie cell pairs, and the
  2.1 bench change is in tb/ (commit `909c307`), so that release 3.0 lays the function out anew.

## Build and check

    make ci          # the test command: model tests; bench with mutants and coverage, macro and gated clocks
                     # and the four-state check on the sources; the flow through placement with the floorplan, spare,
                     # revision pair and drop-in checks, scan shift, the placed netlist's proof and its
                     # REVISION fault, the early sign-off; every check's fault
    make place       # synthesis, floorplan, power grid, spare islands, scan, placement and the fixed
                     # REVISION tie pairs into build/pnr/
    make final gds   # clock tree, routing, repair on the sign-off's extraction, fill, final DEF and GDS
    make signoff     # the whole sign-off of the final layout, then the project's own checks of it
    make handoff     # hand-off views of the final layout into build/handoff/ and their checks
    make release     # from a clean clone: recorded sign-off, release bars, hand-off, drop-in on both
                     # abstracts (outside CI); for 3.0 once its layout is made
    make -j 3 drc-draws DRC_SEEDS="1 2 3"   # further draws of the sign-off's DRC deck, then make drc-report
    make -j 3 power-2-1 RELEASE_2_1_TREE=DIR  # power of release 2.1 by group, unit, clock tree level and
                                              # register group, from the release's own sign-off run in DIR
                                              # (run record "Power of release 2.1"); power-2-1-fault plants
                                              # faults in its inputs

The ECO rules (`make eco` and its checks, flow/eco*.mk) are kept for a later metal-only fix on the
3.0 layout and need that fix's files in eco/, which this tree does not hold.

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed
off), the ASAP7 platform under `$FLOW_HOME`, OpenSTA and OpenROAD, and the team's synthesis, layout,
simulation and equivalence tools, which tools/README.rst lists with their versions and the steps
each runs. `build/` holds every result and is made anew from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst) with the spare table, interface notes, integration notes, design review, pictures |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model in Python, its tests, the adaptation cases' generator, the macro's simulation model |
| tb/ | self-checking top-level bench, reset and scan benches, the macro clock probe |
| constraints/ | SDC by clock, interface and mode |
| flow/ | layout stages, floorplan, pin and grid scripts, the spare stage, hand-off views, DRC draws, the ECO stages kept for a later fix, the power measurement's rules and reports |
| pins/ | the FFE pin order, a hand-off file, and release 1.1's pin table, the drop-in reference |
| scripts/ | cell list, the project's own checks (the revision tie check and the gated clock probe among them), spare table and use, ECO binding and comparison, DRC window and marker reports, pictures, the power measurement of release 2.1 with its probe and tables |
| tools/ | everything that names the team's tools |
| signoff/ | release 3.0's sign-off configuration, locked limits and the pending list |
| runs/ | table of runs, their records and the recorded sign-off figures |
| tests/ | test inputs the project writes, and the sign-off's deliberate faults (tests/faults/) |
