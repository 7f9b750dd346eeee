# nle: lane nonlinear equalizer

`nle` is the nonlinear equalizer of one PAM4 receive lane, between the linear FFE and the FEC decoder.
Every 941 ps core cycle it takes 25 symbols (8-bit sample, 10-bit linear estimate) and returns 25
symbols (10-bit soft value, 2-bit decision) six cycles later. The correction is a level-indexed memory
polynomial with nine nonlinear taps and a rank-one kernel, adapted by a decision-directed LMS engine
from a 3,200-symbol snapshot held in eight 128 x 64 register-file macros. Configuration is an
AXI4-Lite slave on a half-rate clock made inside. The block is one flat level in ASAP7 on the
yield-approved cell list.

![placed layout](doc/layout.png)

## Targets and results

Figures from the runs named in the last column, at commit `f2cf9f6` unless stated.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 25 symbols a cycle | 25 | bench, `test=workload` |
| latency, input to output | at most 6 cycles, fixed | 6, no spread | bench, every data run |
| update latency | at most 12 cycles | 10 | bench, `test=adapt` |
| core clock, slow corner | 941 ps | placed WNS -22.4 ps | placement (runs/placement_trial.rst) |
| standard-cell instances | about 50,000 | 48,111 placed, before the tree and hold repair | placement |
| SLVT share | at most 35%, no SLVT sequential | 6.4%, none | cell check on the placed DEF |
| starting utilization | 53% | 53.0% | floorplan |
| outline | about 1.6:1 | 173.5 x 108.5 um | floorplan |

## Status

Closed: the specification, the reference model, the full-size RTL and its bench (lock, design and
bench pass under sign-off, coverage and mutants pass), synthesis on the approved list proved equal to
the RTL, and the placed design on the designed floorplan. Open: clock tree, routing, GDS and the whole
sign-off; the design is not signed off. Open items stand in signoff/pending.

## Use

    make ci          # the test command: model tests, bench with mutants, flow through placement, checks
    make place       # synthesis, floorplan, power grid, scan and placement into build/pnr/
    make signoff     # the whole sign-off

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS is signed off), the
ASAP7 platform under `$FLOW_HOME`, and the team's synthesis, layout, simulation and equivalence tools,
which tools/README.rst lists with their versions. `build/` holds every result and is made anew from
the committed files.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | specification (plan.rst), interface notes, integration notes, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model in Python, its tests, the adaptation cases' generator, the macro's simulation model |
| tb/ | self-checking top-level bench, reset and scan checks |
| constraints/ | SDC by clock, interface and mode |
| flow/ | layout stages and the floorplan and pin scripts |
| scripts/ | cell list and the project's own checks |
| tools/ | everything that names the team's tools |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and their records |
| tests/cases/ | test inputs the project writes |
