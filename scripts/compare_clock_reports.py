#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(.+?)\s+(clk|cfg_clk)\s+(\d+)((?:\s+-?\d+\.\d)+)$")
FIELDS = ("mean", "min", "max", "spread", "off mean")
STEP = 0.1


def read_report(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("clock arrival at the registers, corner "):
        raise ValueError(f"{path}: not a clock report")
    rows = {}
    for line in lines[2:]:
        if line.startswith(("largest clock slew", "largest port register")):
            continue
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}: unread line '{line}'")
        values = [float(value) for value in match.group(4).split()]
        if len(values) != len(FIELDS):
            raise ValueError(f"{path}: {len(values)} figures in '{line}'")
        rows[(match.group(1).strip(), match.group(2))] = (int(match.group(3)), values)
    if not any(group == "all" for group, _ in rows):
        raise ValueError(f"{path}: no row for all registers of a clock")
    return lines[0], rows


def main():
    parser = argparse.ArgumentParser(description="Holds a layout's clock report to the start layout's: the "
                                                 "insertion delay of each clock must be equal.")
    parser.add_argument("--before", required=True, help="clock report of the start layout")
    parser.add_argument("--after", required=True, help="clock report of the ECO layout at the same corner")
    args = parser.parse_args()
    try:
        title_before, before = read_report(args.before)
        title_after, after = read_report(args.after)
    except (OSError, ValueError) as error:
        print(f"clock compare: cannot read the reports: {error}")
        sys.exit(2)
    if title_before != title_after:
        print(f"clock compare: the reports are of other corners: '{title_before}', '{title_after}'")
        sys.exit(2)

    # The insertion delay of a clock is the mean arrival at all its registers. Its register count must be
    # equal, and its mean equal to the report's step of 0.1 ps: two means that round one step apart may
    # differ by far less, so one step passes and is printed. Other rows may move by the coupling of
    # rerouted wires beside the tree's leaf nets, and are listed.
    failures = 0
    for key in sorted(before.keys() | after.keys()):
        group, clock = key
        if key not in before or key not in after:
            print(f"FAIL {group} {clock}: in one report only")
            failures += 1
            continue
        (count_before, values_before), (count_after, values_after) = before[key], after[key]
        changed = [f"{field} {old:.1f} to {new:.1f} ps" for field, old, new in zip(FIELDS, values_before, values_after)
                   if old != new]
        if count_before != count_after:
            changed.insert(0, f"registers {count_before} to {count_after}")
        if group == "all":
            same = count_before == count_after and abs(values_after[0] - values_before[0]) < STEP * 1.5
            print(f"{'PASS' if same else 'FAIL'} insertion delay of {clock}: {values_before[0]:.1f} ps, "
                  f"{values_after[0]:.1f} ps after, {count_after} registers"
                  + (f"; {', '.join(changed)}" if changed else ""))
            failures += not same
        elif changed:
            print(f"note: {group} on {clock}: {', '.join(changed)}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
