# nle: lane nonlinear equalizer

`nle` is the nonlinear equalizer of one PAM4 receive lane, between the linear FFE and the FEC decoder.
Every 941 ps core cycle it takes 25 symbols (8-bit sample, 10-bit linear estimate) and returns 25
symbols (10-bit soft value, 2-bit decision) six cycles later. The correction is a level-indexed memory
polynomial with nine nonlinear taps and a rank-one kernel, adapted by a decision-directed LMS engine
from a 3,200-symbol snapshot held in eight 128 x 64 register-file macros. Configuration is an
AXI4-Lite slave on a half-rate clock made inside. The block is one flat level in ASAP7 on the
yield-approved cell list.

![final layout](doc/layout.png)

## Targets and results

Every figure below comes from release 1.0, commit `8790f0e` (tag `v1.0`), rebuilt from a clean
clone by `make release`: the whole sign-off run of that layout (run record "Release 1.0", figures in
runs/signoff.csv) unless the last column names another run of the same layout.

| requirement | target | measured | run |
|---|---|---|---|
| sign-off | passes at these targets | SIGNOFF PASS, 30 checks, both modes at SS, TT and FF; `--release` PASS | whole sign-off, release bars |
| core clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +29.5 ps | sign-off slack |
| hold | at SS and FF, 8 ps uncertainty | +8.8 ps (FF), +30.5 ps (SS) | sign-off slack |
| configuration clock | a synchronous half of the core clock, no asynchronous clock | made by a gate at the root; 2 crossings, both reset synchronizers | sign-off crossings |
| scan shift | 100 MHz | setup +866.0 ps, hold +8.8 ps; all 16 chains shift in the routed netlist | sign-off slack; `make own-checks` |
| FFE input delay | 376 ps | worst input slack +324.2 ps (SS setup), +13.0 ps (FF hold) | `make check-handoff` |
| FEC output delay | 470 ps | worst output slack +280.9 ps (SS setup), +47.0 ps (FF hold) | `make check-handoff` |
| AXI delay | 1,030 ps each way | inputs +503.8 ps, outputs +549.6 ps (SS setup) | `make check-handoff` |
| latency, input to output | at most 6 cycles, fixed | 6, no spread | bench, every data run |
| update latency | at most 12 cycles | 10 | bench, `test=adapt` |
| throughput | 25 symbols a cycle | 25 | bench, `test=workload` |
| starting utilization | 53% | 53.04%; 56.8% routed | floorplan check |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 0.82% (5.7 mV) VDD, 0.69% VSS, at 46.5 mW (macros 14.7 mW) | sign-off power, ir |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7; straps on M8 and M9 | sign-off routing |
| outline | about 1.6:1, long side east-west | 173.502 x 108.54 um (1.60:1), 18,832 um2, the locked goal | sign-off goals; floorplan check |
| keep-out | 25 x 25 um at the north-east corner, nothing below M8 | no row, cell, pin or wire below M8 there; abstract clean | floorplan check; `make check-handoff` |
| pins | FFE west in pin order, results east, AXI, clocks and scan south | 451 west in the FFE's order, 301 east, 149 south | floorplan check; `make check-handoff` |
| instances | about 50,000 | 51,699 routed standard cells without fill, tap or decap (+3.4%); 44,037 synthesized | `make own-checks` |
| nonlinear taps | planned 9, 7 to 11 accepted | 9 | specification, section Size |
| cell list | no instance off the list on any netlist | none, on synthesis, placement, routed netlist and routed DEF | `make own-checks` |
| SLVT | at most 35%, none sequential or clock gate | 7.7%, none | `make own-checks` |
| bench | sign-off's coverage and mutant bars | 100% lines, 99.5% branches; mutants 29 of 30 and 20 of 20 | sign-off coverage, mutants |
| design review faults | each caught by its test | 5 of 5 | sign-off faults |
| hand-off | GDS, LEF, SS and FF models, pin order, list script | all built; SDC gives the sign-off's slack exactly; models within 3 ps below and 1 ps above flat | `make handoff` |

## Status

Closed: release 1.0 is signed off. The whole sign-off and the release bars of the same layout ended
in SIGNOFF PASS with signoff/pending empty, and the project's own checks and the hand-off checks
pass on it.

Open, and written down where it is measured:

- One mutant survives the sign-off's mutants check: macro 5's write clock gate held on. It changes
  nothing at the ports, and the sign-off's bench may look only at the ports. `make macro-clocks`
  holds every macro clock pulse to its edge and fails on that case (`make macro-clocks-fault`).
- The macros have typical timing and power views only, so their paths carry a 10% derate and the
  macro power and IR figures are estimates.
- The sign-off's DRC deck ran on 40 of the die's 198 windows, and 19,864 markers in 13 rules that the
  stock blocks break too are not judged.
- The sign-off's RTL comparison rests 534 of 25,946 compare points (the bank's product registers) on
  random cycles.
- In the timing models the AXI inputs' hold reads up to 2.7 ps below the flat figure, because the
  tool that writes them gives some cells longer delays (integration notes, Port timing).
- The placement departs from the floorplan plan: the symbol paths fill the eastern third, with the
  bank and the engine west of them (run record "Placement by unit against the floorplan").
- Synthesis warns (SV-276) about reads past small register arrays in unused branches of nle_regs.
- The flow's own SPEF gives the vias no resistance, so the flow's timing reports differ from the
  sign-off's by a few picoseconds; the hand-off SPEF is extracted as the sign-off extracts it.

RTL freeze: commit `528d667`, with the outline that the locked limits now hold. One RTL change has
been made since, commit `2bb38e0` (design review R17); the release is of that RTL.

## Release 1.0

Release 1.0 is commit `8790f0e`, tagged `v1.0`. From a clean clone of it, `make release`
rebuilt every level to GDS, ran the whole sign-off with its figures recorded, the release bars on the
same layout and the hand-off views with their checks, in 79 minutes (run record
"Release 1.0").

## Build and check

    make ci          # the test command: model tests, bench with mutants and coverage, macro clocks, flow through placement, checks and their faults
    make place       # synthesis, floorplan, power grid, scan and placement into build/pnr/
    make final gds   # clock tree, routing, fill, final DEF and GDS
    make signoff     # the whole sign-off, then the project's own checks of the final layout
    make handoff     # hand-off views into build/handoff/ and their checks
    make release     # from a clean clone: recorded sign-off, release bars, hand-off (outside CI)

The project needs the installed `signoff` command, which is its sign-off (only SIGNOFF PASS is signed
off), the ASAP7 platform under `$FLOW_HOME`, OpenSTA and OpenROAD, and the team's synthesis, layout,
simulation and equivalence tools, which tools/README.rst lists with their versions and the steps
each runs. `build/` holds every result and is made anew from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface notes, integration notes, design review, pictures |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model in Python, its tests, the adaptation cases' generator, the macro's simulation model |
| tb/ | self-checking top-level bench, reset and scan benches, the macro clock probe |
| constraints/ | SDC by clock, interface and mode |
| flow/ | layout stages, floorplan and pin scripts, hand-off views |
| pins/ | the FFE pin order, a hand-off file |
| scripts/ | cell list, the project's own checks and the placement picture |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | table of runs, their records and the recorded sign-off figures |
| tests/ | test inputs the project writes, and the sign-off's deliberate faults |
