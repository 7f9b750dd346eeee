#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_inputs import sha256, tree_commit  # noqa: E402

RUN = os.path.join("build", "signoff", "trial")
LAYOUT = os.path.join("build", "pnr", "final.def")
COLUMNS = ["trial", "commit", "changed", "state", "power_mw", "clock_mw", "sequential_mw", "combinational_mw",
           "macro_mw", "leakage_mw", "setup_slack_ps", "setup_where", "hold_slack_ps", "hold_where", "cells",
           "registers", "clock_gates", "power_check", "slack_check", "goals_check", "release_goals", "layout_matches"]


def worst_item(report, figure_prefix, value_ns):
    # The slack check's item whose figure is the run's worst, with its mode, corner and end points.
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        if not item["name"].startswith(figure_prefix):
            continue
        match = re.match(r"^(-?[\d.]+) ns", item.get("text", ""))
        if match and abs(float(match[1]) - value_ns) < 1e-9:
            where = item["text"].split(", ", 1)[1] if ", " in item["text"] else ""
            return f"{item['name']}: {where}"
    return ""


def trial_row(name, tree):
    commit, changed = tree_commit(tree)
    row = {"trial": name, "commit": commit or "", "changed": "" if changed is None else ("yes" if changed else "no")}
    run = os.path.join(tree, RUN)
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        row["state"] = "no trial run"
        return row
    report = json.load(open(path))
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    row["state"] = f"run, verdict {report.get('verdict')}"
    for key, figure in (("power_mw", "power_mw"), ("clock_mw", "clock_power_mw"),
                        ("sequential_mw", "sequential_power_mw"), ("combinational_mw", "combinational_power_mw"),
                        ("macro_mw", "macro_power_mw"), ("leakage_mw", "leakage_power_mw")):
        row[key] = figures.get(figure, "")
    for key, figure, prefix in (("setup", "setup_slack_ns", "setup/"), ("hold", "hold_slack_ns", "hold/")):
        value = figures.get(figure)
        row[f"{key}_slack_ps"] = "" if value is None else value * 1e3
        row[f"{key}_where"] = "" if value is None else worst_item(report, prefix, value)
    for check in ("power", "slack", "goals"):
        row[f"{check}_check"] = checks.get(check, {}).get("status", "not run")

    # A run with --only measures no bench figures, so its goals check has errors whatever the layout; the
    # release's own goals on slack and power are read item by item.
    goals = {item["name"]: item["status"] for item in checks.get("goals", {}).get("items", [])}
    row["release_goals"] = ", ".join(f"{label} {goals.get(name, 'not run')}" for label, name in (
        ("setup", "setup_slack_ns"), ("hold", "hold_slack_ns"), ("power", "power_mw")))

    # Cells as the sign-off's power table counts them, without fill, decap and tap cells.
    table = os.path.join(run, "power", "instances.tsv")
    if os.path.isfile(table):
        cells = registers = gates = 0
        with open(table) as source:
            for line in csv.DictReader(source, delimiter="\t"):
                if re.match(r"(FILLER|DECAP|TAPCELL)", line["cell"]) and float(line["total_w"]) == 0.0:
                    continue
                cells += 1
                registers += bool(re.match(r"(S?DFF|SDFH|DFFH)", line["cell"]))
                gates += line["cell"].startswith("ICG")
        row.update(cells=cells, registers=registers, clock_gates=gates)
    digest = next((value for key, value in report.get("inputs", {}).items() if key.endswith("final.def")), None)
    layout = os.path.join(tree, LAYOUT)
    row["layout_matches"] = "yes" if os.path.isfile(layout) and digest == sha256(layout) else "no"
    return row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trials", nargs="+", metavar="NAME=TREE",
                        help="a trial's name and its tree, whose trial run stands in " + RUN)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    rows = []
    for item in arguments.trials:
        if "=" not in item:
            print(f"power trials: FAIL, {item} is not NAME=TREE")
            return 1
        name, tree = item.split("=", 1)
        if not os.path.isdir(tree):
            print(f"power trials: FAIL, {tree} is not a folder")
            return 1
        rows.append(trial_row(name, tree))
    with open(arguments.out, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=COLUMNS, lineterminator="\n", restval="")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.6g}" if isinstance(value, float) else value) for key, value in row.items()})
    for row in rows:
        print(f"power trials: {row['trial']} at {row['commit']}: {row['state']}"
              + (f", {row['power_mw']:.3f} mW, setup {row['setup_slack_ps']:+.1f} ps, hold {row['hold_slack_ps']:+.1f} ps"
                 if isinstance(row.get("power_mw"), float) else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
