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

Every figure below comes from the layout of commit `01c6047`: the whole sign-off run on it
(run record "Sign-off after the configuration-reset stop" and the figures it recorded in runs/) unless
the last column names another run.

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, both modes, SS TT FF | whole sign-off |
| core clock, setup | 941 ps at SS with 5% OCV, 28 ps uncertainty | +29.5 ps | sign-off slack |
| hold | at SS and FF, 8 ps uncertainty | +8.8 ps (FF) | sign-off slack |
| scan shift | 100 MHz | +866.0 ps setup, +8.8 ps hold; 16 chains shift | sign-off slack; scan shift bench |
| bench coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| throughput | 25 symbols a cycle | 25 | bench, `test=workload` |
| latency, input to output | at most 6 cycles, fixed | 6, no spread | bench, every data run |
| update latency | at most 12 cycles | 10 | bench, `test=adapt` |
| port registers | within 5% of the mean clock arrival | 7.8 ps of 47 ps | sign-off clocks |
| static IR drop | at most 3% per rail, 1.5 mW a macro | 0.82% (5.7 mV) at 46.5 mW | sign-off ir |
| standard-cell instances | about 50,000 | 51,698 routed (no fill, tap or decap) | final stage of the layout |
| SLVT share | at most 35%, no SLVT sequential | 7.7%, none; no cell off the list | `make own-checks` |
| starting utilization | 53% | 53.04%; 56.8% routed | floorplan check |
| outline | about 1.6:1 | 173.502 x 108.54 um (18,832 um2) | floorplan |
| signal layers | M1 to M7 | M2 to M7 | sign-off routing |

## Status

The design is signed off: the whole sign-off of commit `01c6047` ended in SIGNOFF PASS, and the
project's own checks pass on the same layout (`make own-checks`: the cell list on every netlist from
synthesis to the routed database, the floorplan and scan targets, the four-state reset check on the
RTL and the synthesized netlist, the scan shift through all 16 chains of the routed netlist, the
equivalence of the routed netlist with the RTL, and the clock report at the port registers).

RTL freeze: the RTL was frozen at commit `528d667`, with an outline of 173.502 x 108.54 um (die area
18,832 um2, core 171.342 x 106.38 um), which the floorplan keeps. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. One has been made since: commit
`2bb38e0` stops a sweep at a configuration reset (design review R17), and the layout and sign-off
above are of that RTL.

The design is flat, so flat timing across a hierarchy does not apply. What the sign-off leaves as
estimates or unproved is listed in the run records "First whole sign-off" and "Sign-off after the configuration-reset stop": the macros have typical timing views
only, 534 compare points of the RTL comparison rest on random cycles, and one mutant (a macro
write-clock gate held on) is invisible at the ports.

## Use

    make ci          # the test command: model tests, bench with mutants and coverage, flow through placement, checks
    make place       # synthesis, floorplan, power grid, scan and placement into build/pnr/
    make final gds   # clock tree, routing, fill, final DEF and GDS
    make signoff     # the whole sign-off, then the project's own checks of the final layout
    make handoff     # GDS, abstract LEF, SS and FF timing models, netlist, SPEF, SDC into build/handoff/

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed off), the
ASAP7 platform under `$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence tools,
which the tools notes in tools/ list with their versions and steps. `build/` holds every result and is made
anew from the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface notes, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model in Python, its tests, the adaptation cases' generator, the macro's simulation model |
| tb/ | self-checking top-level bench, reset and scan checks |
| constraints/ | SDC by clock, interface and mode |
| flow/ | layout stages, floorplan and pin scripts, hand-off views |
| pins/ | the FFE pin order, a hand-off file |
| scripts/ | cell list and the project's own checks |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration and locked limits |
| runs/ | table of runs, their records and the recorded sign-off figures |
| tests/cases/ | test inputs the project writes |
