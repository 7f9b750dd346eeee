# nle: lane nonlinear equalizer

`nle` is the nonlinear equalizer of one PAM4 receive lane, between the linear FFE and the FEC decoder.
Every 941 ps core cycle it takes 25 symbols (8-bit sample, 10-bit linear estimate) and returns 25
symbols (10-bit soft value, 2-bit decision) six cycles later. The correction is a level-indexed memory
polynomial with nine nonlinear taps and a rank-one kernel, adapted by a decision-directed LMS engine
from a 3,200-symbol snapshot held in eight 128 x 64 register-file macros. Configuration is an
AXI4-Lite slave on a half-rate clock made inside. The block is one flat level in ASAP7 on the
yield-approved cell list. Release 1.1 adds two read-only registers that give, for each LMS sweep, the
sum of squared errors and the number of symbols that updated, made as a functional ECO on the signed-off
layout of release 1.0.

![final layout](doc/layout.png)

## Targets and results

Every figure below comes from release 1.1, commit `f758d48`, rebuilt from a clean clone by
`make release`: the whole sign-off of its ECO layout (run record "Release 1.1", figures in
runs/signoff.csv) unless the last column names another run of the same layout.

| requirement | target | measured | run |
|---|---|---|---|
| sign-off | passes at these targets | SIGNOFF PASS, 30 checks, both modes at SS, TT and FF, the frozen table in force; `--release` PASS, 31 checks | whole sign-off, release bars |
| core clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +1.5 ps, at the error monitor's accumulator (1.0: +29.5 ps) | sign-off slack |
| hold | at SS and FF, 8 ps uncertainty | +3.0 ps (FF), +22.1 ps (SS) | sign-off slack |
| configuration clock | a synchronous half of the core clock, no asynchronous clock | made by a gate at the root; 2 crossings, both reset synchronizers | sign-off crossings |
| scan shift | 100 MHz | setup +866.1 ps, hold +3.0 ps; all 16 chains shift in the routed netlist | sign-off slack; `make eco-checks` |
| FFE input delay | 376 ps | worst input slack +322.8 ps (SS setup), +13.3 ps (FF hold) | `make check-handoff` |
| FEC output delay | 470 ps | worst output slack +282.2 ps (SS setup), +46.4 ps (FF hold) | `make check-handoff` |
| AXI delay | 1,030 ps each way | inputs +501.4 ps, outputs +532.1 ps (SS setup) | `make check-handoff` |
| latency, input to output | at most 6 cycles, fixed | 6, no spread | bench, every data run |
| update latency | at most 12 cycles | 10 | bench, `test=adapt` |
| throughput | 25 symbols a cycle | 25 | bench, `test=workload` |
| starting utilization | 53% | 53.04% for release 1.0; 57.3% routed in 1.1 | floorplan check |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 0.82% (5.7 mV) at 46.8 mW (macros 14.7 mW) | sign-off power, ir |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7; straps on M8 and M9 | sign-off routing |
| outline | about 1.6:1, long side east-west | 173.502 x 108.54 um (1.60:1), 18,832 um2, the locked goal | sign-off goals; floorplan check |
| keep-out | 25 x 25 um at the north-east corner, nothing below M8 | no row, cell, pin or wire below M8 there; abstract clean | floorplan check; `make check-handoff` |
| pins | FFE west in pin order, results east, AXI, clocks and scan south | 451 west in the FFE's order, 301 east, 149 south | floorplan check; `make check-handoff` |
| instances | about 50,000 | 52,211 routed standard cells without fill, tap or decap (+4.4%); 44,207 synthesized | `make eco-checks` |
| nonlinear taps | planned 9, 7 to 11 accepted | 9 | specification, section Size |
| cell list | no instance off the list on any netlist | none, on the 1.1 synthesis, the patched netlist, the ECO's placement, routed netlist and routed DEF | `make eco-checks` |
| SLVT | at most 35%, none sequential or clock gate | 8.4%, none | `make eco-checks` |
| bench | sign-off's coverage and mutant bars | 100% lines, 99.5% branches; mutants 29 of 30 and 20 of 20 | sign-off coverage, mutants |
| design review faults | each caught by its test | 5 of 5 | sign-off faults |
| ECO | no start cell moved; at most 1,000 cells added | 512 cells added (78 registers, 418 gates, 16 scan buffers); none moved, removed or resized; 1,163 nets rerouted | sign-off frozen, goals |
| hand-off | GDS, LEF, SS and FF models, pin order, list script | all built from the 1.1 layout; SDC gives the sign-off's slack exactly; each port group's worst slack in the models within 1 ps of flat (single AXI input ports up to 18.3 ps below) | `make handoff` |

## Status

Closed: release 1.1 is signed off. The whole sign-off of its ECO layout, with the frozen table of
the 1.0 layout in force, and the release bars of the same layout ended in SIGNOFF PASS with
signoff/pending empty, and the project's own checks and the hand-off checks pass on it.

Open, and written down where it is measured:

- The timing margins of 1.0 are not kept: the worst setup slack is +1.5 ps (the monitor's
  accumulator) and the worst hold +3.0 ps (a monitor register's scan input). The bank's worst
  endpoint of 1.0 lost 10.3 ps to a clock leaf that took new registers (run record "Release 1.1").
- 547 nets that the ECO did not change were rerouted, because their wires lay over new cells' pins;
  each is named in the route log and the ECO report.
- The sign-off's DRC deck checks 40 of the die's 198 windows a draw. The ECO touched 133 windows;
  the whole sign-off's draw and ten more seeds checked 107 of them without a marker, and 26 stay
  unchecked (run record "Release 1.1"). 20,333 markers in 13 rules that the stock blocks break too
  are not judged.
- The macro grid's via stacks also leave M5 pads 864 nm wide and M8 pads that break M8.W.3, in rules
  that the sign-off does not judge; the ECO split only the M7 pads, which it does judge.
- One mutant survives the sign-off's mutants check: macro 5's write clock gate held on. It changes
  nothing at the ports, and the sign-off's bench may look only at the ports. `make macro-clocks`
  and `make eco-macro-clocks` hold every macro clock pulse to its edge, and `make macro-clocks-fault`
  shows the runs failing on that case.
- The macros have typical timing and power views only, so their paths carry a 10% derate and the
  macro power and IR figures are estimates.
- The sign-off's RTL comparison rests 547 of 26,180 compare points (the bank's product registers) on
  random cycles.
- In the timing models single AXI input ports read up to 18.3 ps below the flat figure, because the
  tool that writes them gives some cells longer delays (integration notes, Port timing); each port
  group's worst slack is within 1 ps.
- The placement departs from the floorplan plan: the symbol paths fill the eastern third, with the
  bank and the engine west of them (run record "Placement by unit against the floorplan").
- Synthesis warns (SV-276) about reads past small register arrays in unused branches of nle_regs.
- The flow's own SPEF gives the vias no resistance, and its final report times `scan_en` into the
  scan flops' SE pins, which neither sign-off mode does; its figures therefore differ from the
  sign-off's. The ECO judges timing on the sign-off's extraction.

## Releases

| release | commit | contents | rebuilt by |
|---|---|---|---|
| 1.1 | `f758d48` | 1.0 with the error monitor (SWEEP_ERROR, SWEEP_UPDATES), made as a functional ECO on the 1.0 layout | `make release` from a clean clone (run record "Release 1.1") |
| 1.0 | `8790f0e` | the first signed-off layout | `make release` from a clean clone of that commit (run record "Release 1.0"); its layout alone by `make gds` here |

The 1.0 sources (rtl/, the layout scripts) are unchanged in this tree, so `make gds` rebuilds the 1.0
layout, and `make eco` checks that it is byte for byte release 1.0's before it starts. The figures of
release 1.0 are those of its run record and of runs/signoff.csv at commit `8516720`.

RTL freeze: commit `528d667`, with the outline that the locked limits now hold. Changes since:

- commit `2bb38e0`: the engine stops at a configuration reset (design review R17); in release 1.0.
- eco/rtl.patch, commit `f8ee6c8`: the error monitor of release 1.1, which gives firmware the sum of
  squared errors and the update count of each sweep. It is applied to a copy, as the ECO's patch.

## Build and check

    make ci          # the test command: model tests, bench with mutants and coverage, macro clocks, flow through placement,
                     # the ECO layout and its checks, every check's fault
    make place       # release 1.0: synthesis, floorplan, power grid, scan and placement into build/pnr/
    make final gds   # release 1.0: clock tree, routing, fill, final DEF and GDS
    make eco         # release 1.1: the ECO on the 1.0 layout into build/eco/
    make signoff     # the whole sign-off of the ECO layout, its own checks and the ECO report
    make handoff     # hand-off views of release 1.1 into build/handoff/ and their checks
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
| eco/ | the release 1.1 patches of the RTL and bench, the hashes of release 1.0's sources and layout |
