# nle: lane nonlinear equalizer

`nle` is the nonlinear equalizer of one PAM4 receive lane, between the linear FFE and the FEC decoder.
Every 941 ps core cycle it takes 25 symbols (8-bit sample, 10-bit linear estimate) and returns 25
symbols (10-bit soft value, 2-bit decision) six cycles later. The correction is a level-indexed memory
polynomial with nine nonlinear taps and a rank-one kernel, adapted by a decision-directed LMS engine
from a 3,200-symbol snapshot held in eight 128 x 64 register-file macros. Two read-only registers give,
for each LMS sweep, the sum of squared errors and the number of symbols that updated, and a third gives
the release number. Configuration is an AXI4-Lite slave on a half-rate clock made inside. The block is
one flat level in ASAP7 on the yield-approved cell list.

Release 3.1 (commit `cf15105`) is the released design, the block's fourth base layout. It is release
3.0's function with the configuration reset mended at the AXI port: the port closes as `cfg_rst_n`
falls, so that no handshake is made and no response given while it is low (design review R36).
REVISION reads `0x0000_0301` from a pair of tie cells a bit. Targets, release goals, pins and outline
are 3.0's, and 64 clock gates in the RTL hold the coefficient bank's operand, product and copy
registers and the snapshot's row write register in most of the cycles where they would not change.

![final layout](doc/layout.png)

## Targets and results

Every figure below comes from release 3.1, whose layout a clean clone of commit `cf15105` rebuilt by
`make release`: the whole sign-off of that layout (run record "Release 3.1", figures in
runs/signoff.csv) unless the last column names another run.

| requirement | target | measured | run |
|---|---|---|---|
| sign-off | passes at these targets | SIGNOFF PASS, 29 checks, both modes at SS, TT and FF, figures recorded; `--release` SIGNOFF PASS, 30 checks, record compared | whole sign-off, release bars |
| power | at most 44.5 mW at TT on the held workload (release goal) | 43.676 mW (3.0: 43.275, 2.1: 46.853) | sign-off power, goals |
| core clock | 941 ps at SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | setup slack +45.3 ps, at a bank product register (release goal +20 ps) | sign-off slack, goals |
| hold | at SS and FF, 8 ps uncertainty | +12.0 ps (FF, a scan link into the bank's middle copy), +25.5 ps (SS) (release goal +8 ps) | sign-off slack, goals |
| configuration clock | a synchronous half of the core clock, no asynchronous clock | made by a gate at the root; 4 crossings, all from the reset pins into their synchronizers | sign-off crossings |
| configuration reset | AXI: `bvalid` and `rvalid` low while the slave is in reset | `awready`, `wready`, `arready`, `bvalid` and `rvalid` low in every core cycle with `cfg_rst_n` low (3.0's RTL fails the run 23 times) | bench, `test=cfg_reset_response`; sign-off fault |
| scan shift | 100 MHz | setup +867.8 ps, hold +12.0 ps; all 16 chains shift in the routed netlist | sign-off slack; `make scan-shift` |
| FFE input delay | 376 ps | worst input slack +260.1 ps (SS setup), +12.9 ps (FF hold) | `make check-handoff` |
| FEC output delay | 470 ps | worst output slack +280.0 ps (SS setup), +46.9 ps (FF hold) | `make check-handoff` |
| AXI delay | 1,030 ps each way | inputs +507.6 ps, outputs +527.0 ps (SS setup) | `make check-handoff` |
| latency, input to output | at most 6 cycles, fixed | 6, no spread | bench, every data run |
| update latency | at most 12 cycles | 10 | bench, `test=adapt` |
| throughput | 25 symbols a cycle | 25 | bench, `test=workload` |
| starting utilization | 53% | 53.63% (54.12% with the 666 spare cells) | floorplan check |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 1.03% (7.2 mV) on VDD, 0.94% (6.6 mV) on VSS, at 43.7 mW | sign-off ir |
| layers | signals on M1 to M7, M8 and M9 for power | signals on M2 to M7, clocks on M4 to M7; straps on M8 and M9 | sign-off routing; floorplan check |
| outline | about 1.6:1, long side east-west | 173.502 x 108.54 um (1.60:1), 18,832 um2, the locked goal | sign-off goals; floorplan check |
| keep-out | 25 x 25 um at the north-east corner, nothing below M8 | no row, cell, pin or wire below M8 there; M1 to M7 blocked one spacing inside the corner that 1.1's and 2.1's abstracts leave clear | floorplan check; `make dropin-final` |
| pins | FFE west in pin order, results east, AXI, clocks and scan south | 451 west in the FFE's order, 301 east, 149 south; every pin as in the abstracts of 1.1 and 2.1 | floorplan check; `make dropin dropin-final` |
| instances | about 50,000 | 53,596 routed standard cells without fill, tap, decap or spare cells (+7.2%); 54,262 with the spares (+8.5%) | `make cells-final spares-final` |
| nonlinear taps | planned 9, 7 to 11 accepted | 9 | specification, section Size |
| cell list | no instance off the list on any netlist | none, on the synthesis, placed and routed netlists and the routed DEF | `make cells-final` |
| SLVT | at most 35%, none sequential or clock gate | 7.0%, none | `make cells-final` |
| bench | sign-off's coverage and mutant bars | 100% lines (533), 100% branches (236); mutants 30 of 30 and 20 of 20; 12 runs | sign-off coverage, mutants |
| gated clocks | every gate pulses at its enable, the synchronous reset included | 64 gates and the `cfg_clk` gate exact in all 12 runs; 3 planted gate faults caught | `make gate-clocks gate-clocks-fault` (CI) |
| faults | each caught by its test | 18 of 18 (5 design review, 7 error monitor, 5 of releases 2.1 and 3.0, 1 of 3.1) | sign-off faults |
| spare cells | islands with every kind, both clocks' flops and a tie-high, within reach of every cell | 37 islands, 666 cells, none used; worst cell 17.5 um from its island (reach 20 um) | `make spares-final` |
| clock tree | insertion delay within 10 ps of the release it replaces, or the change given | mean at SS 208.4 ps (`clk`) and 210.8 ps (`cfg_clk`), 7.3 and 8.0 ps above 3.0's and within 5 ps of 2.1's | sign-off clocks |
| hand-off | GDS, LEF, SS and FF models, SDC by mode and corner, pin order, list script | all built from the 3.1 layout; SDC gives the sign-off's slack exactly in both modes at SS, TT and FF; each port group's worst slack in the models within 0.52 ps of flat, but the AXI inputs' setup, 6.7 ps pessimistic at SS (a listed miss) and 2.4 ps at FF; pins, outline and the clear corner as in the abstracts of 1.1 and 2.1 | `make handoff`, `make dropin-final` |

## Release 3.1

Release 3.0 let the AXI slave run on for two `cfg_clk` edges after `cfg_rst_n` fell, until the
synchronized reset cleared it, so a write taken just before the fall raised `bvalid` and a waiting
`rvalid` stayed high while the pin was low. In 3.1 a synchronizer of the port's own, whose two stages
the pin clears at once, gates the port-open term and both response valids (specification, section
Release 3.1). A write whose address and data were both taken before the fall still takes effect,
without a response, and every other access in flight is dropped (specification, section Resets).
Gating the port with the pin itself was tried first and failed the sign-off's constraint check, since
it gave the asynchronous pin timed paths to five outputs (run record "Release 3.1").

The fix is a new base layout, not a metal-only fix of 3.0: the spare islands hold no flop with an
asynchronous clear. The layout keeps 3.0's floorplan, pins, outline, spare islands and flow, and the
block replaces 3.0, 2.1, 2.0 and 1.1 in the module floorplan. Its insertion delays, chain table and
timing models are its own (integration notes, section Releases), and every base mask is new.

## Status

Closed: the sign-off passes release 3.1. A clean clone of commit `cf15105` ran `make release`: the
layout from synthesis, the whole sign-off with its figures recorded, the release's goals (power at
most 44.5 mW, setup at least +20 ps, hold at least +8 ps) in SIGNOFF PASS, the project's own checks,
the release bars in SIGNOFF PASS, and the hand-off views with their views and SDC checks. `make
release` then stopped at the hand-off model check (open items below), so the drop-in check ran by
hand in the clone: the placed and hand-off abstracts match the pin tables of releases 1.1 and 2.1.
signoff/pending lists the model check's miss. Release 3.0 still stands at commit `4a03716`; it was
not rebuilt for this release. CI (`.ci/run`) passed its 15 steps in 9.4
minutes on a clean clone of commit `990227f` with an empty HOME, beside two DRC draws, and in 9.0
minutes on commit `2016bc3`; the commits after it change documents and run records only.

Open items, each written down where it is measured:

- The sign-off's deck checks 40 windows a draw. On the 3.1 layout, the sign-off's draw and twenty
  more (seeds 0 to 20) all pass and checked 167 of the 198 windows; the 31 never checked, 26 of them
  over the macro row, in the keep-out or beside them, are listed in the run record "Release 3.1"
  (section DRC). Release 3.0's layout had 32 draws and 174 windows.
- The sign-off's antenna check had nothing to judge (N/A in every release), because the kit's
  technology LEF states no antenna rules. No antenna check of the layout was made.
- Gated registers keep what a scan test leaves in them until their operands change, and the chains
  leave the configuration registers and the AXI slave arbitrary, so both resets must follow every
  scan test (integration notes, section Scan). The gated clock runs never raise `scan_en`, so the
  gates' test enable is checked only by the scan shift run of the routed netlist.
- A reset pulse on `cfg_rst_n` shorter than the three cycles that the integration notes ask for is
  not specified; the bench's new run fails with the pin low for one `cfg_clk` edge.
- The timer does not propagate through a flop's clear arc, so the path from `cfg_rst_n` through the
  port synchronizer's cleared stage to the AXI readies and valids carries no timing check; the
  recovery checks at its two stages are timed, and the bench checks the outputs, without delays, in
  every core cycle with the pin low.
- The power of 3.1 was not broken down by group; its 0.40 mW rise over 3.0 is not attributed (run
  record "Release 3.1"). The power record has one workload, on which the engine is busy in 88% of the
  cycles.
- A product load after a change of the table entries alone often leaves the product as it was (938 of
  4,377 loads on the workload in 3.0), and the four copies then load the same value. A window write
  loads all eight row write slices at both core edges of its decision (run record "Gated clocks of
  the release 3.0 coefficient bank").
- The flow's shift-mode timing, which holds `scan_en` at its port, passes no clock through the 64 gates
  and so does not see their registers in shift; the sign-off times them, and the same scan links are
  timed in functional mode, where the flow repairs them. The hand-off shift files hold the scan flops'
  `SE` pins instead (integration notes, section Port timing).
- Spacing rules that the technology LEF does not give the router (M1 to M3 line-end spacings, M4.S.5
  and M5.S.5, V6.S.1-2-3 among them) leave markers beside router wiring and beside grid pads; they are
  listed, not fixed by hand. The router's V5 vias give V5.M6.AUX.2 markers, and tie cells give
  LIG.LISD.S.7 and V0.S.1 markers, and the port synchronizer's DFFASRHQNx1 cells two LIG.SDT.S.8
  markers, rules that the sign-off does not judge.
- The macros have typical timing and power views only, so their paths carry a 10% derate and the
  macro power and IR figures are estimates.
- The sign-off's RTL comparison rests 547 of the bank's product registers on random cycles.
- The hand-off model check fails on the AXI inputs' worst setup at SS: the model reads 500.8 ps
  where flat timing reads 507.6 ps, 6.7 ps pessimistic against the check's 3 ps. The path passes
  through an AO332x1, which the model writer's timer gives 76.1 ps and the sign-off's 69.1 ps. The
  model errs on the safe side; the check is kept as it is and the miss is listed in signoff/pending.
  Single AXI input ports in the models lie up to 18.3 ps from the flat figure (integration notes,
  Port timing).
- Synthesis warns (SV-276) about reads past small register arrays in unused branches of nle_regs; the
  RTL is left as release 1.1 had it.
- The spare check's count of covered spare pins reads only M2 wires over each pin's M1 shape with
  default widths.
- The read data registers beside the REVISION pairs are not fixed. `make
  equiv-placed-revision-fault` holds the read address at 0x0FC, since with every input free its proof
  ended without an answer.
- The sign-off's faults group runs in the whole sign-off and `make power-2-1-fault` and
  `make power-3-0-fault` need a signed-off tree, so all three stay out of CI.

## Releases

| release | commit | contents | rebuilt by |
|---|---|---|---|
| 3.1 | `cf15105` | 3.0's function with the configuration reset mended at the AXI port, laid out anew | `make release` from a clean clone (run record "Release 3.1") |
| 3.0 | `4a03716` | 2.1's function with a metal-programmable REVISION, laid out anew with 64 clock gates for less power | `make release` from a clean clone of that commit (run record "Release 3.0") |
| 2.1 | `ca6fb29` | 2.0 with the refused sweep answered SLVERR, the REVISION register and the drop-in corner mended, as a metal-only fix on 2.0's spare cells | `make release` from a clean clone of that commit (run record "Release 2.1") |
| 2.0 | `9db7abd` | 1.1's function laid out anew on 1.1's outline and pins, with 629 spare cells, drawn grid stacks and the margins restored | `make release` from a clean clone of that commit (run record "Release 2.0") |
| 1.1 | `f758d48` | 1.0 with the error monitor (SWEEP_ERROR, SWEEP_UPDATES), made as a functional ECO on the 1.0 layout | `make release` from a clean clone of that commit (run record "Release 1.1" there) |
| 1.0 | `8790f0e` | the first signed-off layout | `make release` from a clean clone of that commit (run record "Release 1.0") |

Release 3.0 chose its measures by four routed trials, judged by the sign-off's power and slack
checks (run record "Power of release 3.0"): per-tap gates of the bank saved 2.77 mW of a 2.99 mW
bound and were taken, inferred gating on load enables saved under 0.1 mW and was left out, and nine
gates on the snapshot's row write register saved 0.78 mW of 0.79. Its trial branches are joined to
the history without their changes.

RTL freeze: commit `528d667`, with the outline that the locked limits now hold. Changes since:

- commit `2bb38e0`: the engine stops at a configuration reset (design review R17); in release 1.0.
- commit `5aa93fa`: the error monitor, which gives firmware the sum of squared errors and the update
  count of each sweep. It was release 1.1's patch to a copy of the RTL and is now in rtl/, with the
  bench's changes in tb/, so that release 2.0 lays the function out anew.
- commit `7d6925f`: release 2.1's refused sweep command and REVISION register, which 2.1 applied as a
  patch to a copy, are now in rtl/ with REVISION reading `0x0000_0300` from tie cell pairs, and the
  2.1 bench change is in tb/ (commit `909c307`), so that release 3.0 lays the function out anew.
- commit `a02493c`: the row write gates of release 3.0.
- commits `332b5f7` and `078a049`: the AXI port closes as `cfg_rst_n` falls, and REVISION reads
  `0x0000_0301` (release 3.1).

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
3.1 layout. eco/start.sha256 holds the SHA-256 of release 3.1's final DEF (`85353e26...`), which
`make eco-reference ECO_START_COMMIT=cf15105` rebuilt in a clean clone, and `make eco-start` holds the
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
| signoff/ | release 3.1's sign-off configuration, locked limits and the pending list |
| runs/ | table of runs, their records and the recorded sign-off figures |
| tests/ | test inputs the project writes, and the sign-off's deliberate faults (tests/faults/) |
