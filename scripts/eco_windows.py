#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import struct
import sys
from collections import Counter
from pathlib import Path

# The deck's cuts keep whole cells and wires that reach into a window, about 0.6 um beyond its edge.
SMALL_SHAPE_UM = 2.0
SAMPLED_SHAPES = 20000
LEAST_SHARE = 0.5


class Unreadable(Exception):
    pass


# WINDOWS

class WindowGrid:
    # The die is cut into equal windows, as many columns and rows as 10 um squares cover it.
    def __init__(self, die, size):
        left, bottom, right, top = die
        self.origin = (left, bottom)
        self.size = size
        self.columns = max(1, math.ceil((right - left) / size - 1e-9))
        self.rows = max(1, math.ceil((top - bottom) / size - 1e-9))
        self.pitch = ((right - left) / self.columns, (top - bottom) / self.rows)
        self.count = self.columns * self.rows

    def name(self, column, row):
        return f"x{column}y{row}"

    def place(self, name):
        match = re.fullmatch(r"x(\d+)y(\d+)", name)
        if not match:
            raise Unreadable(f"window name '{name}'")
        return int(match.group(1)), int(match.group(2))

    def order(self, name):
        column, row = self.place(name)
        return (row, column)

    def box(self, name):
        column, row = self.place(name)
        left = self.origin[0] + column * self.pitch[0]
        bottom = self.origin[1] + row * self.pitch[1]
        return (left, bottom, left + self.pitch[0], bottom + self.pitch[1])

    def span(self, low, high, axis, limit):
        first = math.floor((low - self.origin[axis]) / self.pitch[axis])
        last = math.floor((high - self.origin[axis]) / self.pitch[axis])
        return range(max(first, 0), min(last, limit - 1) + 1)

    def windows_of_boxes(self, boxes):
        found = set()
        for left, bottom, right, top in boxes:
            for column in self.span(left, right, 0, self.columns):
                for row in self.span(bottom, top, 1, self.rows):
                    found.add(self.name(column, row))
        return found

    def window_at(self, x, y):
        column = min(max(math.floor((x - self.origin[0]) / self.pitch[0]), 0), self.columns - 1)
        row = min(max(math.floor((y - self.origin[1]) / self.pitch[1]), 0), self.rows - 1)
        return self.name(column, row)


# GDS

def gds_real(data):
    sign = -1.0 if data[0] & 0x80 else 1.0
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def gds_rectangles(path, most):
    # Bounding boxes, in um, of up to 'most' rectangles of a flat cut, spread evenly over the file: XY
    # records of five points, which are nearly all of its shapes.
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    if not data.endswith(b"\x00\x04\x04\x00"):
        raise Unreadable(f"{path}: no ENDLIB record at its end (truncated?)")
    units = data.find(b"\x00\x14\x03\x05")
    if units < 0:
        raise Unreadable(f"{path}: no UNITS record")
    scale = gds_real(data[units + 12:units + 20]) * 1e6
    starts = [match.end() for match in re.finditer(b"\x00\x2c\x10\x03", data)]
    step = max(1, len(starts) // most)
    for start in starts[::step]:
        values = struct.unpack_from(">10i", data, start)
        xs, ys = values[0::2], values[1::2]
        yield (min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale)


def window_of_cut(path, grid):
    # Most small shapes of a cut (cell layers, vias) lie inside its own window; the rest reach in from
    # the 0.6 um margin or belong to long wires.
    votes = Counter()
    for left, bottom, right, top in gds_rectangles(path, SAMPLED_SHAPES):
        if right - left <= SMALL_SHAPE_UM and top - bottom <= SMALL_SHAPE_UM:
            votes[grid.window_at((left + right) / 2, (bottom + top) / 2)] += 1
    if not votes:
        raise Unreadable(f"{path}: no small shapes to place the window by")
    window, count = votes.most_common(1)[0]
    return window, count / sum(votes.values())


# SIGN-OFF RUNS

def read_run(folder, grid, digest):
    folder = Path(folder)
    cuts = sorted(folder.glob("drc/window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
    if not cuts:
        raise Unreadable(f"{folder}: no drc/window*.gds cuts")
    status = "deck not run"
    failing = set()
    report = folder / "report.json"
    if report.exists():
        try:
            content = json.loads(report.read_text())
        except json.JSONDecodeError:
            raise Unreadable(f"{report}: not JSON")
        checks = content.get("checks", {})
        layouts = [value for path, value in content.get("inputs", {}).items() if path.endswith(".def")]
        if "drc" in checks:
            status = checks["drc"].get("status", "?")
            if layouts and digest not in layouts:
                status += " on another layout"
            failing = {item["name"][5:] for item in checks["drc"].get("items", [])
                       if item.get("status") == "fail" and item.get("name", "").startswith("rule/")}
    markers = read_markers(folder / "drc" / "violations.txt", failing, grid) if failing else Counter()
    windows = {}
    for cut in cuts:
        window, share = window_of_cut(cut, grid)
        log = cut.with_suffix(".log")
        finished = log.exists() and "DECK FINISHED" in log.read_text(errors="replace")
        if window in windows:
            raise Unreadable(f"{cut} and {folder}/drc/{windows[window]['cut']} both seem to be window {window}")
        windows[window] = {"cut": cut.name, "share": share, "finished": finished}
    return {"folder": folder, "status": status, "windows": windows, "markers": markers}


def read_markers(path, rules, grid):
    # Markers of the rules that the run judged and failed, by window: 'RULE x1 y1 x2 y2' a line.
    markers = Counter()
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if len(words) != 5:
            raise Unreadable(f"{path}:{number}: '{line}'")
        if words[0] in rules:
            x1, y1, x2, y2 = (float(value) for value in words[1:])
            markers[(grid.window_at((x1 + x2) / 2, (y1 + y2) / 2), words[0])] += 1
    return markers


# CHANGES

def read_changes(path, grid):
    touched = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    with handle:
        reader = csv.DictReader(handle)
        missing = {"item", "change", "name", "x1", "y1", "x2", "y2", "windows"} - set(reader.fieldnames or [])
        if missing:
            raise Unreadable(f"{path}: no column {', '.join(sorted(missing))}")
        for number, row in enumerate(reader, 2):
            if row["item"] == "window":
                continue
            names = row["windows"].split()
            if not names and row["x1"]:
                try:
                    box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: box is no number")
                names = grid.windows_of_boxes([box])
            for name in names:
                grid.place(name)
                touched.setdefault(name, Counter())[f"{row['item']} {row['change']}"] += 1
    return touched


def read_die(path):
    scale = None
    try:
        with open(path) as handle:
            for line in handle:
                units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
                if units:
                    scale = int(units.group(1))
                die = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if die and scale:
                    return tuple(int(value) / scale for value in die.groups())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    raise Unreadable(f"{path}: no UNITS and DIEAREA lines")


def main():
    parser = argparse.ArgumentParser(description="Which ECO windows the sampled DRC runs checked.")
    parser.add_argument("--def", dest="layout", required=True,
                        help="the layout DEF that the runs checked; runs on another DEF count for nothing")
    parser.add_argument("--changes", help="comparison CSV with a windows or box column")
    parser.add_argument("--drc", nargs="+", required=True, help="sign-off output folders of DRC runs")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    args = parser.parse_args()

    try:
        grid = WindowGrid(read_die(args.layout), args.window)
        touched = read_changes(args.changes, grid) if args.changes else {}
        digest = hashlib.sha256(Path(args.layout).read_bytes()).hexdigest()
        runs = [read_run(folder, grid, digest) for folder in args.drc]
    except Unreadable as error:
        print(f"eco_windows: unreadable input: {error}", file=sys.stderr)
        return 2

    print(f"die {grid.columns} x {grid.rows} = {grid.count} windows of {grid.pitch[0]:.3f} x {grid.pitch[1]:.3f} um, "
          f"named xCOLUMNyROW from the south-west corner")
    checked = {}
    for run in runs:
        windows = run["windows"]
        finished = sorted((name for name, entry in windows.items() if entry["finished"]), key=grid.order)
        print()
        print(f"{run['folder']}: drc {run['status']}, {len(windows)} windows drawn, deck finished on {len(finished)}")
        print("  drawn: " + " ".join(f"{name}({windows[name]['cut'][6:-4]})" for name in sorted(windows, key=grid.order)))
        doubtful = [f"{name} {entry['share']:.0%}" for name, entry in windows.items() if entry["share"] < LEAST_SHARE]
        if doubtful:
            print("  placed with little support: " + ", ".join(doubtful))
        if touched:
            hits = [name for name in sorted(touched, key=grid.order) if name in windows]
            print(f"  touched windows drawn: {len(hits)}: " + " ".join(hits))
            found = [f"{name} {rule} x{count}" for (name, rule), count in sorted(run["markers"].items())
                     if name in touched]
            if found:
                print("  judged markers in touched windows: " + ", ".join(found))
        elif run["markers"]:
            print("  judged markers: " + ", ".join(f"{name} {rule} x{count}"
                                                  for (name, rule), count in sorted(run["markers"].items())))
        if run["status"] in ("pass", "fail"):
            for name in finished:
                checked.setdefault(name, []).append(str(run["folder"]))

    if not touched:
        return 0
    print()
    print(f"touched windows: {len(touched)}")
    for name in sorted(touched, key=grid.order):
        reasons = ", ".join(f"{count} {reason}" for reason, count in sorted(touched[name].items()))
        where = ", ".join(checked.get(name, [])) or "UNCHECKED"
        print(f"  {name:<8} {where}  ({reasons})")
    unchecked = [name for name in sorted(touched, key=grid.order) if name not in checked]
    print(f"unchecked: {len(unchecked)}" + (": " + " ".join(unchecked) if unchecked else ""))
    return 1 if unchecked else 0


if __name__ == "__main__":
    sys.exit(main())
