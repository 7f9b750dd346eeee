#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

# The bare session times the netlist, parasitics and Liberty that the sign-off times, so its worst slacks
# should match the report's to the last digit. 1 ps leaves room for the sign-off's own edits of the
# clock gates' Liberty, which move clock arrivals by a tenth of a picosecond.
TOLERANCE_PS = 1.0
TIMEOUT_S = 1800
TOP = "nle"

# Port groups of the model check: name, direction, port patterns
GROUPS = (
    ("ffe_* inputs", "input", "ffe_*"),
    ("fec_* outputs", "output", "fec_*"),
    ("s_axi_* inputs", "input", "s_axi_*"),
    ("s_axi_* outputs", "output", "s_axi_*"),
    ("cfg_clk_en", "input", "cfg_clk_en"),
    ("scan_en and scan_in*", "input", "scan_en scan_in*"),
    ("scan_out*", "output", "scan_out*"),
)

# Header line of a hand-off SDC: clock, early, late, mean, reference register
ARRIVAL_LINE = re.compile(r"^#\s+(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+/\S+)\s*$")

# Per group and side, the worst slack of every port that has a timed path, and the group's worst path. A
# port's own slack also exists where no path is timed (a constant or unread input), so a port counts only
# where a path starts or ends at it.
GROUP_REPORT = """
foreach {group direction patterns} {%s} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    puts "ports\\t$group\\t[llength $ports]"
    if {![llength $ports]} continue
    foreach side {max min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $ports -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
        }
        # The paths found are freed by the next search, so they are read out first.
        set timed {}
        set worst {}
        foreach end $ends {
            dict set timed [get_full_name [get_property $end [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]] 1
            if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst ne {}} {
            puts [join [list path $group $side [get_name [get_property $worst startpoint_clock]] \\
                [get_name [get_property $worst endpoint_clock]] [get_property $worst slack] \\
                [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]] \\t]
        }
        foreach port $ports {
            set name [get_full_name $port]
            if {![dict exists $timed $name] && $direction eq "input"
                && [llength [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]]} {
                dict set timed $name 1
            }
            if {[dict exists $timed $name]} {
                puts [join [list port $group $side $name [get_property $port slack_$side]] \\t]
            }
        }
    }
}
""" % " ".join("{%s} %s {%s}" % group for group in GROUPS)

SESSION = """
foreach lib {%(libs)s} {
    read_liberty $lib
}
read_verilog {%(netlist)s}
link_design %(top)s
read_sdc {%(sdc)s}
read_spef {%(spef)s}

set_cmd_units -time ns
foreach {figure side} {setup max hold min} {
    with_output_to_variable text [list report_worst_slack -$side -digits 6]
    puts "figure\\t$figure\\t[string trim $text]"
}

foreach {clock pin} {%(references)s} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    if {[regexp "\\\\($clock \\\\^\\\\) r (\\[-0-9.\\]+):(\\[-0-9.\\]+)" $text -> early late]} {
        puts "arrival\\t$clock\\t$early\\t$late"
    }
}

%(group_report)s
puts "session: end"
"""


class Unreadable(Exception):
    pass


class Report:
    def __init__(self, summary):
        self.failures = 0
        self.lines = []
        self.summary = summary

    def say(self, line):
        print(line, flush=True)
        self.lines.append(line)

    def check(self, name, passed, detail):
        self.say(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1

    def close(self):
        self.say(f"hand-off constraint check: {self.failures} failures")
        if self.summary:
            Path(self.summary).write_text("\n".join(self.lines) + "\n")


# READERS

def stated_arrivals(sdc):
    arrivals = {}
    for line in Path(sdc).read_text().splitlines():
        if not line.startswith("#"):
            break
        fields = ARRIVAL_LINE.match(line)
        if fields:
            clock, early, late, mean, pin = fields.groups()
            arrivals[clock] = {"early": float(early), "late": float(late), "mean": float(mean), "pin": pin}
    return arrivals


def tcl_words(values):
    return " ".join("{" + value + "}" for value in values)


def physical_cells(classes):
    rows = [line.split("\t") for line in Path(classes).read_text().splitlines()[1:]]
    return {row[0] for row in rows if len(row) > 2 and row[2] == "physical"}


def session_faults(lines, physical):
    """Errors, and warnings that would leave the timing incomplete: a name that matches nothing, which
    leaves a budget without its reference, and a logic cell without a timing view, which becomes a black
    box. Physical-only cells have no timing view and are expected."""
    faults = []
    for line in lines:
        black_box = re.search(r"module (\S+) not found", line)
        if re.match(r"^(Error|\[ERROR)", line):
            faults.append(line)
        elif black_box and black_box.group(1) not in physical:
            faults.append(line)
        elif line.startswith("Warning") and re.search(r"'[^']*' not found", line):
            faults.append(line)
    return faults


def run_session(sta, script, log, physical):
    log.parent.mkdir(parents=True, exist_ok=True)
    script_file = log.with_suffix(".tcl")
    script_file.write_text(script)
    try:
        result = subprocess.run(shlex.split(sta) + [str(script_file)], capture_output=True, text=True,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{script_file}: no answer within {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    faults = session_faults(lines, physical)
    if result.returncode != 0 or faults or "session: end" not in lines:
        detail = faults[0] if faults else f"exit {result.returncode}, no end line"
        raise Unreadable(f"{script_file.name}: {detail} (log {log})")
    return lines


def flat_session(args, mode, corner, work):
    sdc = Path(args.constraints) / f"{TOP}_{mode}_{corner}.sdc"
    if not sdc.exists():
        raise Unreadable(f"no constraints {sdc}")
    arrivals = stated_arrivals(sdc)
    if not arrivals:
        raise Unreadable(f"{sdc} states no clock arrival")
    libs = Path(args.liberty_list[corner]).read_text().split() + [args.macro_liberty]
    script = SESSION % {
        "libs": tcl_words(libs), "netlist": args.netlist, "top": TOP, "sdc": sdc, "spef": args.spef,
        "references": tcl_words(value for clock, stated in arrivals.items() for value in (clock, stated["pin"])),
        "group_report": GROUP_REPORT}
    lines = run_session(args.sta, script, work / f"{mode}_{corner}.log", args.physical)

    figures = {}
    measured = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "figure":
            found = re.match(r"^worst slack (?:max |min )?(-?[0-9.]+)$", fields[2])
            if not found:
                raise Unreadable(f"{mode} {corner}: cannot read {fields[2]!r}")
            figures[fields[1]] = float(found.group(1)) * 1000
        elif fields[0] == "arrival":
            measured[fields[1]] = {"early": float(fields[2]) * 1000, "late": float(fields[3]) * 1000}
    return dict(group_results(lines), sdc=str(sdc), figures=figures, stated=arrivals, measured=measured)


def slack_ps(text):
    """A port's slack in ps, or None where no path is timed through it."""
    try:
        value = float(text)
    except ValueError:
        if text.upper() in ("INF", "-INF", ""):
            return None
        raise Unreadable(f"cannot read the slack {text!r}")
    return None if abs(value) > 1e6 else value * 1000


def group_results(lines):
    """The session's group report: per group and side, each port's worst slack and the worst paths."""
    ports = {group: {"max": {}, "min": {}} for group, _, _ in GROUPS}
    paths = {group: {"max": [], "min": []} for group, _, _ in GROUPS}
    counted = {}
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "ports":
            counted[fields[1]] = int(fields[2])
        elif fields[0] == "port":
            _, group, side, port, slack = fields
            value = slack_ps(slack)
            if value is None:
                raise Unreadable(f"{group}: {port} has a path but no {side} slack")
            ports[group][side][port] = value
        elif fields[0] == "path":
            _, group, side, launch, capture, slack, start, end = fields
            paths[group][side].append({"launch": launch, "capture": capture, "slack_ps": float(slack) * 1000,
                                       "start": start, "end": end})
    missing = [group for group, _, _ in GROUPS if group not in counted]
    if missing:
        raise Unreadable(f"the session reported no group {missing[0]}")
    for group in paths:
        for side in paths[group]:
            paths[group][side].sort(key=lambda path: path["slack_ps"])
    return {"counted": counted, "ports": ports, "paths": paths}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CHECKS

def check_report(report, signoff, same_inputs, modes, corners):
    report.say(f"sign-off report {signoff['path']}: verdict {signoff.get('verdict', 'none')}")
    inputs = signoff.get("inputs", {})
    for entry in same_inputs:
        key, _, path = entry.partition("=")
        path = path or key
        expected = inputs.get(key)
        passed = expected == sha256(path)
        report.check(f"input {key}", passed, f"{path} is the file that the sign-off judged" if passed else
                     "not among the report's inputs" if expected is None else f"{path} differs from the judged file")
    figures = {}
    for mode in modes:
        for corner in corners:
            for figure in ("setup", "hold"):
                key = f"{figure}_slack_{mode}_{corner.upper()}_ns"
                value = signoff.get("figures", {}).get(key)
                if value is None:
                    report.check(f"{figure} {mode} {corner.upper()}", False, f"{key} missing from the report")
                else:
                    figures[(mode, corner, figure)] = float(value) * 1000
    return figures


def check_session(report, mode, corner, result, expected):
    for figure in ("setup", "hold"):
        name = f"{figure} {mode} {corner.upper()}"
        if (mode, corner, figure) not in expected:
            continue
        if figure not in result["figures"]:
            report.check(name, False, "the session printed no worst slack")
            continue
        found = result["figures"][figure]
        difference = found - expected[(mode, corner, figure)]
        report.check(name, abs(difference) <= TOLERANCE_PS,
                     f"{found:.3f} ps, sign-off {expected[(mode, corner, figure)]:.3f} ps, "
                     f"difference {difference:+.3f} ps (at most {TOLERANCE_PS} ps)")
    for clock, stated in result["stated"].items():
        measured = result["measured"].get(clock)
        name = f"arrival {clock} {mode} {corner.upper()}"
        if not measured:
            report.check(name, False, f"no arrival of {clock} at {stated['pin']}")
            continue
        off = max(abs(measured[edge] - stated[edge]) for edge in ("early", "late"))
        report.check(name, off <= 0.01, f"early {measured['early']:.3f} ps, late {measured['late']:.3f} ps at "
                     f"{stated['pin']}; stated {stated['early']:.3f}, {stated['late']:.3f}")


def main():
    parser = argparse.ArgumentParser(description="Times the hand-off netlist, SPEF and constraints in bare "
                                     "sessions and holds the worst slacks to the sign-off's report.")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl file in OpenSTA")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--constraints", required=True, help="folder with nle_MODE_CORNER.sdc")
    parser.add_argument("--liberty-list", nargs="+", required=True, help="CORNER=FILE, the corner's Liberty list")
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--cell-classes", required=True, help="cell list with each cell's kind")
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--same-inputs", nargs="*", default=[],
                        help="files that the report must have judged, each as PATH or as REPORT_PATH=PATH")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--work", required=True)
    parser.add_argument("--summary", help="copy of the printed lines")
    parser.add_argument("--flat", help="port paths of every session, for the model check")
    args = parser.parse_args()

    report = Report(args.summary)
    work = Path(args.work)
    try:
        args.liberty_list = dict(entry.split("=", 1) for entry in args.liberty_list)
        args.physical = physical_cells(args.cell_classes)
        signoff = json.loads(Path(args.report).read_text())
        signoff["path"] = args.report
        expected = check_report(report, signoff, args.same_inputs, args.modes, args.corners)
        if report.failures:
            report.close()
            sys.exit(1)
        sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
        with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            results = list(pool.map(lambda session: flat_session(args, *session, work), sessions))
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        report.say(f"hand-off constraint check: cannot run: {type(error).__name__} {error}")
        if args.summary:
            Path(args.summary).write_text("\n".join(report.lines) + "\n")
        sys.exit(2)

    flat = {}
    for (mode, corner), result in zip(sessions, results):
        check_session(report, mode, corner, result, expected)
        flat.setdefault(mode, {})[corner] = {key: result[key] for key in ("sdc", "figures", "stated", "counted",
                                                                          "ports", "paths")}
    report.close()
    if args.flat:
        Path(args.flat).write_text(json.dumps(flat, indent=1) + "\n")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
