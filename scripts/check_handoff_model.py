#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

from check_handoff_sdc import GROUP_REPORT, GROUPS, TOP, Unreadable, group_results, run_session, tcl_words

# The model must give the flat run's worst slack of every port group within 1 ps above it and 3 ps below
# it. Interpolating its tables at the ports' slews and loads errs by under 0.1 ps (their second
# differences there), and the lane's driver into the lumped pin load by under 0.1 ps against the port
# net. The rest is the difference between the timer that wrote the model and the sign-off's. That stays
# under 0.9 ps wherever the two give a cell the same delay, but the model writer's timer gives some
# cells longer delays (AO32x1 A2 to Y, 65.1 against 54.4 ps at SS), which left the AXI inputs' hold
# 2.7 ps below the flat figure. A model may therefore be pessimistic by up to 3 ps, never optimistic
# by more than 1 ps.
OPTIMISM_PS = 1.0
PESSIMISM_PS = 3.0
MODEL_MODE = "func"
# Scan ports are timed in shift mode, and the models hold only the arcs of the functional mode.
SCAN_GROUPS = {"scan_en and scan_in*", "scan_out*"}
FIGURES = {"max": "setup", "min": "hold"}

SESSION = """
foreach lib {%(libs)s} {
    read_liberty $lib
}
read_liberty {%(model)s}
read_verilog {%(wrapper)s}
link_design %(top)s_lane
read_sdc {%(sdc)s}

set_cmd_units -time ns
%(group_report)s
puts "session: end"
"""

# Header line of the hand-off SDC for the model: clock, then the arrival for input -max, input -min,
# output -max and output -min
OFFSET_LINE = re.compile(r"^#\s+(\S+)" + r"\s+(-?[0-9]+\.[0-9]+)" * 4 + r"\s*$")
BUDGET = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[0-9.]+)\s+(.+)$")
KEPT = ("create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load")


# WRAPPER

def block_ports(netlist):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            declaration = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;", line)
            if declaration:
                direction, high, low, name = declaration.groups()
                ports.append((direction, f"[{high}:{low}] " if high else "", name))
            elif ports and not line.strip().startswith(("input", "output")):
                break
    if not ports:
        raise Unreadable(f"{netlist}: no port declarations of {TOP}")
    return ports


def wrapper_netlist(ports):
    names = [name for _, _, name in ports]
    lines = [f"module {TOP}_lane ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in ports]
    lines.append(f"  {TOP} u_{TOP} (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def stated_offsets(sdc):
    offsets = {}
    for line in Path(sdc).read_text().splitlines():
        if not line.startswith("#"):
            break
        fields = OFFSET_LINE.match(line)
        if fields:
            clock, *values = fields.groups()
            offsets[clock] = dict(zip((("input", "max"), ("input", "min"), ("output", "max"), ("output", "min")),
                                      map(float, values)))
    if not offsets:
        raise Unreadable(f"{sdc} states no arrival for the timing model")
    return offsets


def wrapper_constraints(sdc):
    """The block's functional constraints around its model. The model has one clock pin, so every budget
    is set on the core clock at the lane's clock port, counted from the arrival stated for its clock. A
    budget of a generated clock that rises every Nth core edge gets a multicycle path of N for setup
    and N - 1 for hold, which puts its edges where they are in the block."""
    offsets = stated_offsets(sdc)
    text = re.sub(r"\\\n\s*", " ", Path(sdc).read_text())
    commands = [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]
    clocks = {}
    multiples = {}
    core = None
    for command in commands:
        assignment = re.match(r"^set\s+(\w+)\s+\[list\s+-clock\s+(\w+)\s+-reference_pin\s", command)
        created = re.match(r"^create_clock\s+-name\s+(\w+)\s", command)
        generated = re.match(r"^create_generated_clock\s+-name\s+(\w+)\s.*-edges\s+\{(\d+)\s+\d+\s+(\d+)\}", command)
        if assignment:
            clocks[assignment.group(1)] = assignment.group(2)
        if created:
            core = created.group(1)
        if generated:
            multiples[generated.group(1)] = (int(generated.group(3)) - int(generated.group(2))) // 2
    if core is None:
        raise Unreadable(f"{sdc}: no create_clock")

    lines = [command for command in commands if command.startswith(KEPT)]
    budgets = 0
    for command in commands:
        budget = BUDGET.match(command)
        if not budget:
            continue
        kind, variable, side, value, ports = budget.groups()
        clock = clocks[variable]
        delay = float(value) + (1 if kind == "input" else -1) * offsets[clock][(kind, side)]
        lines.append(f"set_{kind}_delay -clock {core} -{side} {delay:.3f} {ports}")
        if clock != core:
            multiple = multiples[clock]
            direction = "-from" if kind == "input" else "-to"
            lines.append(f"set_multicycle_path -setup {multiple} {direction} {ports}")
            lines.append(f"set_multicycle_path -hold {multiple - 1} {direction} {ports}")
        budgets += 1
    if not budgets:
        raise Unreadable(f"{sdc}: no port budget counted from a mean arrival")
    lines.append("set_propagated_clock [all_clocks]")
    return "\n".join(dict.fromkeys(lines)) + "\n"


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
        if not passed:
            self.failures += 1

    def note(self, name, detail):
        print(f"NOT COMPARED {name}: {detail}", flush=True)


def listed(ports):
    names = sorted(ports)
    return ", ".join(names[:4]) + (f" and {len(names) - 4} more" if len(names) > 4 else "")


def worst(slacks, ports):
    port = min(ports, key=lambda name: slacks[name])
    return slacks[port], port


def compare(report, corner, flat, model):
    for group, _, _ in GROUPS:
        scan = group in SCAN_GROUPS
        for side, figure in FIGURES.items():
            name = f"{corner} {group} {figure}"
            in_flat = flat["ports"][group][side]
            in_model = model["ports"][group][side]
            common = set(in_flat) & set(in_model)
            only_flat = set(in_flat) - set(in_model)
            only_model = set(in_model) - set(in_flat)
            if only_flat:
                detail = f"{len(only_flat)} ports timed flat have no arc in the model: {listed(only_flat)}"
                if scan:
                    report.note(f"{name} arcs", detail)
                else:
                    report.check(f"{name} arcs", False, detail)
            if only_model:
                report.check(f"{name} arcs", False,
                             f"{len(only_model)} ports timed in the model have no flat path: {listed(only_model)}")
            if not common:
                if scan:
                    report.note(name, "no port with both a flat path and a model arc")
                else:
                    report.check(name, False, "no port with both a flat path and a model arc")
                continue
            flat_slack, flat_port = worst(in_flat, common)
            model_slack, model_port = worst(in_model, common)
            difference = model_slack - flat_slack
            spread = max(abs(in_model[port] - in_flat[port]) for port in common)
            report.check(name, -PESSIMISM_PS <= difference <= OPTIMISM_PS,
                         f"model {model_slack:.3f} ps at {model_port}, flat {flat_slack:.3f} ps at {flat_port}, "
                         f"difference {difference:+.3f} ps (from -{PESSIMISM_PS} to +{OPTIMISM_PS} ps); {len(common)} ports, "
                         f"largest difference of one port {spread:.3f} ps")


def main():
    parser = argparse.ArgumentParser(description=f"""Times each timing model in a wrapper, with the budgets counted
        from the arrivals that the hand-off constraints state, and holds the worst setup and hold slack of every
        port group to the flat run at the same corner, from {PESSIMISM_PS} ps below to {OPTIMISM_PS} ps above.""")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl file in OpenSTA")
    parser.add_argument("--netlist", required=True, help="hand-off netlist, for the block's ports")
    parser.add_argument("--flat", required=True, help="port paths of the flat sessions")
    parser.add_argument("--constraints", required=True, help="folder with nle_MODE_CORNER.sdc")
    parser.add_argument("--liberty-list", nargs="+", required=True, help="CORNER=FILE, for the drivers")
    parser.add_argument("--model", nargs="+", required=True, help="CORNER=FILE")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    report = Report()
    work = Path(args.work)
    try:
        flat = json.loads(Path(args.flat).read_text())
        liberty_lists = dict(entry.split("=", 1) for entry in args.liberty_list)
        models = dict(entry.split("=", 1) for entry in args.model)
        work.mkdir(parents=True, exist_ok=True)
        wrapper = work / f"{TOP}_lane.v"
        wrapper.write_text(wrapper_netlist(block_ports(args.netlist)))
        results = {}
        for corner, model in models.items():
            if corner not in flat.get(MODEL_MODE, {}):
                raise Unreadable(f"no flat {MODEL_MODE} run at {corner} in {args.flat}")
            sdc = work / f"{TOP}_lane_{corner}.sdc"
            sdc.write_text(wrapper_constraints(Path(args.constraints) / f"{TOP}_{MODEL_MODE}_{corner}.sdc"))
            script = SESSION % {"libs": tcl_words(Path(liberty_lists[corner]).read_text().split()), "model": model,
                                "wrapper": wrapper, "top": TOP, "sdc": sdc, "group_report": GROUP_REPORT}
            results[corner] = group_results(run_session(args.sta, script, work / f"model_{corner}.log", set()))
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"model check: cannot run: {type(error).__name__} {error}")
        sys.exit(2)

    for corner, model in results.items():
        compare(report, corner, flat[MODEL_MODE][corner], model)
    for mode, corners in sorted(flat.items()):
        for corner, run in sorted(corners.items()):
            if mode == MODEL_MODE and corner in results:
                continue
            reason = "no timing model at this corner" if mode == MODEL_MODE else f"{mode} mode, which no model covers"
            for group in sorted(SCAN_GROUPS) if mode != MODEL_MODE else [group for group, _, _ in GROUPS]:
                for side, figure in FIGURES.items():
                    slacks = run["ports"][group][side]
                    if slacks:
                        slack, port = worst(slacks, slacks)
                        report.note(f"{corner} {mode} {group} {figure}", f"{reason}; flat {slack:.3f} ps at {port}")
    print(f"model check: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
