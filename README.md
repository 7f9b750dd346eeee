# nle: lane nonlinear equalizer

`nle` is the nonlinear equalizer of one PAM4 receive lane, between the linear FFE and the FEC decoder.
Every 941 ps core cycle it takes 25 symbols (8-bit sample, 10-bit linear estimate) and returns 25
symbols (10-bit soft value, 2-bit decision) six cycles later. The correction is a level-indexed memory
polynomial with nine nonlinear taps and a rank-one kernel, adapted by a decision-directed LMS engine
from a 3,200-symbol snapshot held in eight 128 x 64 register-file macros. Two read-only registers give,
for each LMS sweep, the sum of squared errors and the number of symbols that updated, and a third gives
the release number. Configuration is an AXI4-Lite slave on a half-rate clock made inside. The block is
one flat level in ASAP7 on the yield-approved cell list.

Release 3.0 (commit `4a03716`) is the released design, the block's third base layout. It keeps
release 2.1's function, targets, margins, pins and outline, reads REVISION `0x0000_0300` from a pair
of tie cells a bit (so that a later fix changes the number in metal alone), and draws 43.3 mW at TT
on the held workload where 2.1 drew 46.9: 64 clock gates in the RTL stop the coefficient bank's
operand, product and copy registers and the snapshot's row write register in most of the cycles
where they would not change.

![final layout](doc/layout.png)

## Targets and results

Every figure below comes from release 3.0, whose layout a clean clone of commit `4a03716` rebuilt by
`make release`: the whole sign-off of that layout (run record "Release 3.0", figures in
runs/signoff.csv) unless the last column names another run.

| requirement | target | measured | run |
|---|---|---|---|
| sign-off | passes at these targets | SIGNOFF PASS, 29 checks, both modes at SS, TT and FF, figures recorded; `--release` SIGNOFF PASS, 30 checks, record compared | whole sign-off, release bars |
| power | at most 44.5 mW at TT on the held workload (release goal) | 43.275 mW (2.1: 46.853); the gated groups save 3.53 mW of their 3.78 mW bound | sign-off power, goals; `make power-3-0` |
| core clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +45.2 ps, at a bank product register (release goal +20 ps) | sign-off slack, goals |
| hold | at SS and FF, 8 ps uncertainty | +11.8 ps (FF, an FFE input), +24.9 ps (SS); the scan links into the bank's gated copies +12.2 ps at FF (2.1: +12.3) (release goal +8 ps) | sign-off slack, goals; hand-off netlist at FF |
| configuration clock | a synchronous half of the core clock, no asynchronous clock | made by a gate at the root; 2 crossings, both reset synchronizers | sign-off crossings |
| scan shift | 100 MHz | setup +861.0 ps, hold +12.2 ps; all 16 chains shift in the routed netlist | sign-off slack; `make scan-shift` |
| FFE input delay | 376 ps | worst input slack +233.0 ps (SS setup), +11.8 ps (FF hold) | `make check-handoff` |
| FEC output delay | 470 ps | worst output slack +247.7 ps (SS setup), +51.3 ps (FF hold) | `make check-handoff` |
| AXI delay | 1,030 ps each way | inputs +497.7 ps, outputs +536.9 ps (SS setup) | `make check-handoff` |
| latency, input to output | at most 6 cycles, fixed | 6, no spread | bench, every data run |
| update latency | at most 12 cycles | 10 | bench, `test=adapt` |
| throughput | 25 symbols a cycle | 25 | bench, `test=workload` |
| starting utilization | 53% | 53.41% (53.90% with the 666 spare cells) | floorplan check |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 1.07% (7.5 mV) on VDD, 0.87% (6.1 mV) on VSS, at 43.3 mW | sign-off ir |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, clocks on M4 to M7; straps on M8 and M9 | sign-off routing; floorplan check |
| outline | about 1.6:1, long side east-west | 173.502 x 108.54 um (1.60:1), 18,832 um2, the locked goal | sign-off goals; floorplan check |
| keep-out | 25 x 25 um at the north-east corner, nothing below M8 | no row, cell, pin or wire below M8 there; M1 to M7 blocked one spacing inside the corner that 1.1's and 2.1's abstracts leave clear | floorplan check; `make dropin-final` |
| pins | FFE west in pin order, results east, AXI, clocks and scan south | 451 west in the FFE's order, 301 east, 149 south; every pin as in the abstracts of 1.1 and 2.1 | floorplan check; `make dropin dropin-final` |
| instances | about 50,000 | 53,141 routed standard cells without fill, tap, decap or spare cells (+6.3%); 53,807 with the spares (+7.6%) | `make cells-final spares-final` |
| nonlinear taps | planned 9, 7 to 11 accepted | 9 | specification, section Size |
| cell list | no instance off the list on any netlist | none, on the synthesis, placed and routed netlists and the routed DEF | `make cells-final` |
| SLVT | at most 35%, none sequential or clock gate | 8.2%, none | `make cells-final` |
| bench | sign-off's coverage and mutant bars | 100% lines (526), 100% branches (234); mutants 30 of 30 and 20 of 20; 11 runs, held since commit `909c307` | sign-off coverage, mutants, lock |
| gated clocks | every gate pulses at its enable, the synchronous reset included | 64 gates and the `cfg_clk` gate exact in all 11 runs; 3 planted gate faults caught | `make gate-clocks gate-clocks-fault` |
| faults | each caught by its test | 17 of 17 (5 design review, 7 error monitor, 5 of releases 2.1 and 3.0) | sign-off faults |
| spare cells | islands with every kind, both clocks' flops and a tie-high, within reach of every cell | 37 islands, 666 cells, none used; worst cell 17.5 um from its island (reach 20 um) | `make spares-final` |
| clock tree | insertion delay within 10 ps of 2.1's, or the change given | mean at SS 201.1 ps (`clk`) and 202.8 ps (`cfg_clk`), 11.6 and 10.5 ps below 2.1's and within 4 ps of 1.1's at every corner; given in the integration notes | sign-off clocks |
| hand-off | GDS, LEF, SS and FF models, SDC by mode and corner, pin order, list script | all built from the 3.0 layout; SDC gives the sign-off's slack exactly in both modes at SS, TT and FF; each port group's worst slack in the models within 0.65 ps of flat (single AXI input ports up to 21.1 ps); pins, outline and the clear corner as in the abstracts of 1.1 and 2.1 | `make handoff`, `make dropin-final` |

## Release 3.0

Four trials, each routed from the 3.0 RTL on 2.1's outline, pins and floorplan plan and judged by the
sign-off's power and slack checks (`--only power,slack,goals`, each with its own folder), chose the
release's measures (run record "Power of release 3.0"):

| trial | commit | measure | power at TT | setup | hold | result |
|---|---|---|---|---|---|---|
| T0 | `c4ed101` | none (the 3.0 RTL as 2.1's function) | 46.639 mW | +47.3 ps | +7.4 ps | the layout's own part: 0.2 mW below 2.1; misses the hold goal at an AXI input in shift mode |
| T1 | `2238610` | clock gating inferred by synthesis on load enables (ICGx1 RVT, 4 bits at least) | 46.835 mW | +47.1 ps | +11.9 ps | 15 gates; saves under 0.1 mW, inside the layouts' noise; left out |
| T2 | `c6b0e41` | per-tap gates of the bank (design review R33), 55 gates | 44.240 mW | +45.9 ps | +12.1 ps | saves 2.77 mW of a 2.99 mW bound; taken |
| T3 | `797dceb` | T1 and T2 together | 43.888 mW | +45.2 ps | +12.1 ps | its inferred gates save what T1's do; the rest is the placement; left out |
| release | `4a03716` | T2 with 9 gates on the snapshot's row write register, the base items below | 43.275 mW | +45.2 ps | +11.8 ps | the row write gates save 0.78 mW of 0.79 |

Synthesis could not gate the row write register, whose load enable holds a configuration-side term,
so the RTL gates it; that measure replaced T1's. T1 and T3 stand on trial branches joined to the
history without their changes (`make CLOCK_GATING=on` in their trees). The specification's bank
enables needed no trial: their registers are T2's and their bound was 0.41 mW.

The base layout also carries 2.1's and 2.0's open items: a routing blockage on M1 to M7 one spacing
inside the corner that 1.1's abstract leaves clear, kept out of the abstracts (design review R34); the
grid's macro and rail stacks drawn without the V5.M6.AUX.2 and V7.M8.AUX.2 markers (run record
"Release 3.0 grid"); a tie-high cell in each of the 37 spare islands; the 16 REVISION pairs placed
and checked; 16 scan chains stitched with the gated tree in place.

## Status

Closed: the sign-off passes release 3.0. A clean clone of commit `4a03716` ran `make release`: the
layout from synthesis, the whole sign-off with its figures recorded, the release's goals (power at
most 44.5 mW, setup at least +20 ps, hold at least +8 ps) in SIGNOFF PASS, the project's own checks,
the release bars in SIGNOFF PASS, the hand-off views with their checks and the drop-in check on the
placed and the hand-off abstracts against releases 1.1 and 2.1. signoff/pending is empty. Release 2.1
still rebuilds from its commit: a clean clone of `ca6fb29` rebuilt 2.0's layout to its recorded hash
(`make eco-start`) and the 2.1 fix's final DEF to 2.1's SHA-256 (`79ed2f6e...`, `make eco-final`); its
sign-off was not run again. CI (`.ci/run`) passed its 15 steps in 13.0 minutes on a clean clone of
commit `5797c52` with an empty HOME, beside three DRC draws, and in 14.4 minutes on commit `dbd2820`.

Open items, each written down where it is measured:

- The sign-off's deck checks 40 windows a draw. Release 2.0's 23 draws were repeated on the 3.0 layout
  (seeds 0 to 22) and nine more run (seeds 23 to 31): all 32 pass, and they checked 174 of the 198
  windows; the 24 never checked, 21 of them over the macro row, in the keep-out or beside them, are
  listed in the run record "Release 3.0" (section DRC). No grid marker is left in V5.M6.AUX.2 or
  V7.M8.AUX.2; the router's own V5 vias still give V5.M6.AUX.2 markers, a rule that the sign-off
  does not judge.
- The mean insertion delay at SS is 11.6 ps (`clk`) and 10.5 ps (`cfg_clk`) below 2.1's, beyond the
  10 ps that the specification aims at; the integration notes (section Releases) give the change at
  every corner. It is within 4 ps of release 1.1's.
- Gated registers keep what a scan test leaves in them until their operands change, so a core reset
  must follow every scan test (integration notes, section Scan). The gated clock runs never raise
  `scan_en`, so the gates' test enable is checked only by the scan shift run of the routed netlist.
- A product load after a change of the table entries alone often leaves the product as it was (938 of
  4,377 loads on the workload), and the four copies then load the same value. A window write loads all
  eight row write slices at both core edges of its decision (run record "Gated clocks of the release
  3.0 coefficient bank"). Neither costs power on the workload beyond what the record gives.
- The flow's shift-mode timing, which holds `scan_en` at its port, passes no clock through the 64 gates
  and so does not see their registers in shift; the sign-off times them, and the same scan links are
  timed in functional mode, where the flow repairs them. The hand-off shift files hold the scan flops'
  `SE` pins instead (integration notes, section Port timing).
- Spacing rules that the technology LEF does not give the router (M1 to M3 line-end spacings, M4.S.5
  and M5.S.5, V6.S.1-2-3 among them) leave markers beside router wiring and, 169 of them, beside grid
  pads; they are listed, not fixed by hand. The new tie cells raised the stock-cell markers in
  LIG.LISD.S.7 and V0.S.1, rules that the sign-off does not judge.
- The macros have typical timing and power views only, so their paths carry a 10% derate and the
  macro power and IR figures are estimates.
- The sign-off's RTL comparison rests the bank's product registers on random cycles.
- In the timing models single AXI input ports read up to 21.1 ps from the flat figure (integration
  notes, Port timing); each port group's worst slack is within 0.65 ps.
- Synthesis warns (SV-276) about reads past small register arrays in unused branches of nle_regs; the
  RTL is left as release 1.1 had it.
- The spare check's count of covered spare pins reads only M2 wires over each pin's M1 shape with
  default widths.
- The power record has one workload, on which the engine is busy in 88% of the cycles; the duty of
  every gated group is that workload's (run record "Power of release 3.0", section What was not
  measured).
- The read data registers beside the REVISION pairs are not fixed. The revision tie check runs on the
  placed DEF in CI and passed on the routed release layout (`make revision-ties-final`, worst pair
  0.59 um from its register), which the release run itself did not include. `make
  equiv-placed-revision-fault` holds the read address at 0x0FC, since with every input free its proof
  ended without an answer.
- The sign-off's faults group runs in the whole sign-off and `make power-2-1-fault` and
  `make power-3-0-fault` need a signed-off tree, so all three stay out of CI.

## Releases

| release | commit | contents | rebuilt by |
|---|---|---|---|
| 3.0 | `4a03716` | 2.1's function with a metal-programmable REVISION, laid out anew with 64 clock gates for less power | `make release` from a clean clone (run record "Release 3.0") |
| 2.1 | `ca6fb29` | 2.0 with the refused sweep answered SLVERR, the REVISION register and the drop-in corner mended, as a metal-only fix on 2.0's spare cells | `make release` from a clean clone of that commit (run record "Release 2.1") |
| 2.0 | `9db7abd` | 1.1's function laid out anew on 1.1's outline and pins, with 629 spare cells, drawn grid stacks and the margins restored | `make release` from a clean clone of that commit (run record "Release 2.0") |
| 1.1 | `f758d48` | 1.0 with the error monitor (SWEEP_ERROR, SWEEP_UPDATES), made as a functional ECO on the 1.0 layout | `make release` from a clean clone of that commit (run record "Release 1.1" there) |
| 1.0 | `8790f0e` | the first signed-off layout | `make release` from a clean clone of that commit (run record "Release 1.0") |

Release 3.0 replaces 2.1, 2.0 and 1.1 in the module floorplan: pins, outline, keep-out and port
budgets are 2.1's, and its placed and hand-off abstracts pass the drop-in check against the pin tables
of releases 1.1 and 2.1. Its insertion delays and chain table are its own (integration notes, section
Releases). Firmware tells it apart by reading REVISION. Every release is rebuilt from a clean clone of
its own commit with `make release`; a later metal-only fix of 3.0 starts from the layout held to
eco/start.sha256.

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
    make release     # from a clean clone: layout, recorded sign-off, release bars, hand-off, drop-in
                     # on both abstracts (outside CI)
    make -j 3 drc-draws DRC_SEEDS="1 2 3"   # further draws of the sign-off's DRC deck, then make drc-report
    make -j 3 power-2-1 RELEASE_2_1_TREE=DIR  # power of release 2.1 by group, unit, clock tree level and
                                              # register group, from the release's own sign-off run in DIR
                                              # (run record "Power of release 2.1"); power-2-1-fault plants
                                              # faults in its inputs
    make power-3-0   # power of this tree's layout by group, unit, tree level and gated group, from its
                     # whole sign-off (run record "Power of release 3.0"); power-3-0-fault plants faults

The ECO rules (`make eco` and its checks, flow/eco*.mk) are kept for a later metal-only fix on the
3.0 layout. eco/start.sha256 holds the SHA-256 of release 3.0's final DEF (`2a44a580...`), which
`make eco-reference ECO_START_COMMIT=4a03716` rebuilt in a clean clone, and `make eco-start` holds the
start layout to it; the fix brings its own patch files into eco/.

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
