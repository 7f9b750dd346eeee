# nle: lane nonlinear equalizer

`nle` is the nonlinear equalizer of one PAM4 receive lane, between the linear FFE and the FEC decoder.
Every 941 ps core cycle it takes 25 symbols (8-bit sample, 10-bit linear estimate) and returns 25
symbols (10-bit soft value, 2-bit decision) six cycles later. The correction is a level-indexed memory
polynomial with nine nonlinear taps and a rank-one kernel, adapted by a decision-directed LMS engine
from a 3,200-symbol snapshot held in eight 128 x 64 register-file macros. Two read-only registers give,
for each LMS sweep, the sum of squared errors and the number of symbols that updated. Configuration is
an AXI4-Lite slave on a half-rate clock made inside. The block is one flat level in ASAP7 on the
yield-approved cell list. Release 2.0 is its second base layout: the function of release 1.1, laid out
anew on the same outline and pins, with 629 spare cells in 37 islands for later metal-only fixes.

![final layout](doc/layout.png)

## Targets and results

Every figure below comes from release 2.0, whose layout a clean clone of commit `b8067a4` rebuilt
by `make release`: the whole sign-off of that layout (run record "Release 2.0", figures in
runs/signoff.csv) unless the last column names another run. The release commit `9db7abd` differs
from `b8067a4` only in the ends of the VSS M9 straps and their pin shapes, which now match release
1.1's; its layout passed the whole sign-off again (the whole sign-off of its layout in a checkout of `9db7abd`: SIGNOFF PASS 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels, setup +52.9 ps, hold +12.3 ps, IR 1.19%).

| requirement | target | measured | run |
|---|---|---|---|
| sign-off | passes at these targets | SIGNOFF PASS, 28 checks, both modes at SS, TT and FF; `--release` SIGNOFF PASS, 29 checks, record compared | whole sign-off, release bars |
| core clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +52.9 ps, at a bank product register (release goal +20 ps) | sign-off slack, goals |
| hold | at SS and FF, 8 ps uncertainty | +12.3 ps (FF), +32.1 ps (SS) (release goal +8 ps) | sign-off slack, goals |
| configuration clock | a synchronous half of the core clock, no asynchronous clock | made by a gate at the root; 2 crossings, both reset synchronizers | sign-off crossings |
| scan shift | 100 MHz | setup +868.4 ps, hold +12.3 ps; all 16 chains shift in the routed netlist | sign-off slack; `make own-checks` |
| FFE input delay | 376 ps | worst input slack +305.3 ps (SS setup), +12.6 ps (FF hold) | `make check-handoff` |
| FEC output delay | 470 ps | worst output slack +284.6 ps (SS setup), +47.8 ps (FF hold) | `make check-handoff` |
| AXI delay | 1,030 ps each way | inputs +503.2 ps, outputs +547.3 ps (SS setup) | `make check-handoff` |
| latency, input to output | at most 6 cycles, fixed | 6, no spread | bench, every data run |
| update latency | at most 12 cycles | 10 | bench, `test=adapt` |
| throughput | 25 symbols a cycle | 25 | bench, `test=workload` |
| starting utilization | 53% | 53.35% (53.83% with the 629 spare cells) | floorplan check |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 1.19% (8.3 mV) on VDD, 0.75% on VSS, at 46.9 mW (macros 14.6 mW) | sign-off power, ir |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7; straps on M8 and M9 | sign-off routing |
| outline | about 1.6:1, long side east-west | 173.502 x 108.54 um (1.60:1), 18,832 um2, the locked goal | sign-off goals; floorplan check |
| keep-out | 25 x 25 um at the north-east corner, nothing below M8 | no row, cell, pin or wire below M8 there; abstract clean | floorplan check; `make check-handoff` |
| pins | FFE west in pin order, results east, AXI, clocks and scan south | 451 west in the FFE's order, 301 east, 149 south; every pin as in release 1.1's abstract | floorplan check; `make dropin-final` |
| instances | about 50,000 | 52,428 routed standard cells without fill, tap, decap or spare cells (+4.9%); 53,057 with the spares (+6.1%); 44,207 synthesized | `make own-checks` |
| nonlinear taps | planned 9, 7 to 11 accepted | 9 | specification, section Size |
| cell list | no instance off the list on any netlist | none, on the synthesized, placed and routed netlists and the routed DEF | `make own-checks` |
| SLVT | at most 35%, none sequential or clock gate | 8.7%, none | `make own-checks` |
| bench | sign-off's coverage and mutant bars | 100% lines, 99.5% branches; mutants 29 of 30 and 20 of 20 | sign-off coverage, mutants |
| faults | each caught by its test | 12 of 12 (5 design review, 7 error monitor) | sign-off faults |
| spare cells | islands with every kind and both clocks' flops, within reach of every cell | 37 islands, 629 cells; worst cell 17.6 um from its island (reach 20 um) | `make spares-final` |
| hand-off | GDS, LEF, SS and FF models, pin order, list script | all built from the 2.0 layout; SDC gives the sign-off's slack exactly; each port group's worst slack in the models within 0.69 ps of flat (single AXI input ports up to 18.1 ps); pins and outline as release 1.1's, but the abstract's obstructions beside the keep-out reach 0.108 um further (drop-in check fails, listed in signoff/pending) | `make handoff` |

## Status

Closed: the sign-off passes release 2.0. The whole sign-off of its layout, with the release's own
margin goals (setup at least +20 ps, hold at least +8 ps), and the release bars of the same layout
ended in SIGNOFF PASS, run with signoff/pending empty, and the project's own checks and the hand-off
checks pass on it.

Open: two of the project's own items stand in signoff/pending since those runs. The drop-in check
finds the 2.0 hand-off abstract's obstructions reaching 0.108 um into the corner that release 1.1's
abstract left clear beside the keep-out, and the grid script's own stacks still break two rules that
the sign-off does not judge. So `make release` from a clean clone stops at its last step, the
drop-in check, after both sign-off runs and the hand-off checks passed.

Open items, each written down where it is measured:

- The drop-in check fails on the hand-off abstract: routed wires on M2 to M5 put its obstructions up
  to 83.399 um beside the keep-out's south-west corner, where release 1.1's stopped at 83.291 um, so
  0.108 um inside the corner that 1.1's abstract left clear. Both keep the specified keep-out, from
  83.43 um, free below M8; every pin and the outline match. Listed in signoff/pending (run record
  "Release 2.0", section Hand-off and drop-in).
- The grid script's own stacks still give 3,861 markers in two rules that the sign-off does not judge,
  over 23 draws of the deck: V7.M8.AUX.2 (2,252) and V5.M6.AUX.2 (1,609). A cut passes these only
  with an edge on an end of the bar above it; the macro stacks put four cuts under one M6 bar and
  one M8 bar, and the rails of a strap's own net land their V7 inside the M8 strap. Release 1.1 had
  37,796 grid markers in nine rules over eleven draws, and the width rules M5.W.2, M7.W.2, M8.W.2
  and M8.W.3 are now clear. Not fixed in this release (run record "Release 2.0", section DRC).
- Spacing rules that the technology LEF does not give the router (M1 to M3 line-end spacings, M4.S.5
  and M5.S.5, V6.S.1-2-3 among them) leave markers beside router wiring and, 163 of them, beside grid
  pads; they are listed, not fixed by hand.
- The deck's draws checked 172 of the 198 windows in 23 draws, with no marker in a judged
  rule; the 26 never checked, most over the macro row and the keep-out, are listed in the run record.
- The clock tree gained a level for the 74 spare flops, so the mean insertion delay at SS is 11.1 ps
  (`clk`) and 13.1 ps (`cfg_clk`) above release 1.1's, beyond the 10 ps that the specification
  aims at. The integration notes give the 2.0 figures at each corner.
- One mutant survives the sign-off's mutants check: macro 5's write clock gate held on. It changes
  nothing at the ports, and the sign-off's bench may look only at the ports. `make macro-clocks`
  holds every macro clock pulse to its edge, and `make macro-clocks-fault` shows the runs failing on
  that case.
- The macros have typical timing and power views only, so their paths carry a 10% derate and the
  macro power and IR figures are estimates.
- The sign-off's RTL comparison rests 549 of 26,239 compare points (the bank's product registers) on
  random cycles.
- In the timing models single AXI input ports read up to 18.1 ps from the flat figure, because the
  tool that writes them gives some cells longer delays (integration notes, Port timing); each port
  group's worst slack is within 0.69 ps.
- The placement departs from the floorplan plan: the symbol paths fill the eastern third, with the
  bank and the engine west of them (run record "Placement by unit against the floorplan").
- Synthesis warns (SV-276) about reads past small register arrays in unused branches of nle_regs; the
  RTL is left as release 1.1 had it.
- The flow's own final report still reads in the router's timer (+45.5 ps setup where the sign-off
  reads +52.9); repair decisions after routing are taken on the sign-off's extraction and timing.
- The spare check's count of covered spare pins reads only M2 wires over each pin's M1 shape with
  default widths; 796 of 2,035 spare pins are covered and none has every M2 track over it taken.


## Releases

| release | commit | contents | rebuilt by |
|---|---|---|---|
| 2.0 | `9db7abd` | 1.1's function laid out anew on 1.1's outline and pins, with 629 spare cells, drawn grid stacks and the margins restored | `make release` from a clean clone (run record "Release 2.0") |
| 1.1 | `f758d48` | 1.0 with the error monitor (SWEEP_ERROR, SWEEP_UPDATES), made as a functional ECO on the 1.0 layout | `make release` from a clean clone of that commit (run record "Release 1.1" there) |
| 1.0 | `8790f0e` | the first signed-off layout | `make release` from a clean clone of that commit (run record "Release 1.0") |

Release 2.0 replaces 1.1 in the module floorplan: pins, outline, keep-out, register map and port
budgets are 1.1's, and the insertion delays and chain table change (integration notes, section
Releases). This tree rebuilds 2.0 only. Releases 1.0 and 1.1 are rebuilt from clean clones of their
own commits, each with `make release`.

RTL freeze: commit `528d667`, with the outline that the locked limits now hold. Changes since:

- commit `2bb38e0`: the engine stops at a configuration reset (design review R17); in release 1.0.
- commit `5aa93fa`: the error monitor, which gives firmware the sum of squared errors and the update
  count of each sweep. It was release 1.1's patch to a copy of the RTL and is now in rtl/, with the
  bench's changes in tb/, so that release 2.0 lays the function out anew.

## Build and check

    make ci          # the test command: model tests; bench with mutants and coverage, macro clocks and the
                     # four-state check on the 2.1 sources; the 2.0 flow through placement with the floorplan,
                     # spare and drop-in checks, then to its final DEF for the start check; the 2.1 patch's
                     # binding and proof; every check's fault
    make place       # synthesis, floorplan, power grid, spare islands, scan and placement into build/pnr/
    make final gds   # clock tree, routing, repair on the sign-off's extraction, fill, final DEF and GDS of 2.0
    make eco         # release 2.1 on the rebuilt 2.0 layout: patch, route, timing, final DEF and GDS in build/eco/
    make signoff     # the whole sign-off of the 2.1 layout, then the project's own checks of it and their faults
    make handoff     # hand-off views of the 2.1 layout into build/handoff/ and their checks
    make release     # from a clean clone: start check, ECO, recorded sign-off, release bars, hand-off, drop-in
                     # on both abstracts, the spare use table (outside CI)
    make -j 3 drc-draws DRC_SEEDS="1 2 3"   # further draws of the sign-off's DRC deck, then make drc-report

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
| flow/ | layout stages, floorplan, pin and grid scripts, the spare stage, hand-off views, DRC draws, the scripts that a metal-only ECO can use again |
| pins/ | the FFE pin order, a hand-off file, and release 1.1's pin table, the drop-in reference |
| scripts/ | cell list, the project's own checks, spare table, DRC window and marker reports, pictures |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | table of runs, their records and the recorded sign-off figures |
| tests/ | test inputs the project writes, and the sign-off's deliberate faults |
