#!/usr/bin/env python3
import argparse
import csv
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Layers that may cross the keep-out: the lane's monitor owns everything below M8 there.
ABOVE_KEEPOUT = {"M8", "V8", "M9", "V9", "Pad"}
SUPPLY_LAYER = "M9"
# Pin edges by name prefix; every other pin is on the south edge
SIDES = (("ffe_", "west"), ("fec_", "east"))
TIMEOUT_S = 600

LIBERTY_PINS = """
if {[catch {read_liberty %(path)s} message]} {
    puts "view: unreadable: $message"
    exit 1
}
set cells [get_lib_cells */%(top)s]
if {[llength $cells] != 1} {
    puts "view: [llength $cells] cells named %(top)s"
    exit 1
}
foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
    if {![$port is_bus]} {
        puts "pin [get_name $port] [get_property $port direction]"
    }
}
puts "view: end"
"""

LEF_SHAPES = """
if {[catch {read_lef %(tech)s; read_lef %(path)s} message]} {
    puts "view: unreadable: $message"
    exit 1
}
set master [[ord::get_db] findMaster %(top)s]
if {$master eq "NULL"} {
    puts "view: no macro named %(top)s"
    exit 1
}
proc shape {kind name box} {
    set layer [$box getTechLayer]
    set layer [expr {$layer eq "NULL" ? "via" : [$layer getName]}]
    puts "$kind $name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
puts "units [[[ord::get_db] getTech] getDbUnitsPerMicron]"
puts "size [$master getWidth] [$master getHeight]"
foreach terminal [$master getMTerms] {
    puts "pin [$terminal getName] [$terminal getIoType] [$terminal getSigType]"
    foreach pin [$terminal getMPins] {
        foreach box [$pin getGeometry] { shape shape [$terminal getName] $box }
    }
}
foreach box [$master getObstructions] { shape obstruction - $box }
puts "view: end"
"""


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


# READERS

def run_tool(command, script, work, name):
    work.mkdir(parents=True, exist_ok=True)
    script_file = work / f"{name}.tcl"
    script_file.write_text(script)
    log_file = work / f"{name}.log"
    try:
        result = subprocess.run(shlex.split(command) + [str(script_file)], capture_output=True, text=True,
                                timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Unreadable(f"{name}: no answer within {TIMEOUT_S} s")
    log_file.write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    errors = [line for line in lines + result.stderr.splitlines()
              if re.match(r"^(\[ERROR|Error|view: (unreadable|no macro|\d+ cells))", line)]
    if result.returncode != 0 or errors or "view: end" not in lines:
        detail = errors[0] if errors else f"exit {result.returncode}, no end line"
        raise Unreadable(f"{name}: {detail} (log {log_file})")
    return lines


def rtl_ports(design_file):
    design = json.loads(Path(design_file).read_text())
    top = design["top"]
    declaration = re.compile(rf"\bmodule\s+{top}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", re.S)
    item = re.compile(r"^(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?"
                      r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_][A-Za-z0-9_]*)$")
    for name in design["files"]:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(name).read_text(), flags=re.S)
        match = declaration.search(text)
        if not match:
            continue
        ports = {}
        for entry in match.group(2).split(","):
            fields = item.match(" ".join(entry.split()))
            if not fields:
                raise Unreadable(f"{name}: cannot read the port declaration {entry.strip()!r}")
            direction, high, low, port = fields.groups()
            if high is None:
                ports[port] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{port}[{bit}]"] = direction
        return top, ports
    raise Unreadable(f"no file of {design_file} declares module {top}")


def liberty_pins(path, top, sta, work):
    lines = run_tool(sta, LIBERTY_PINS % {"path": path, "top": top}, work, f"liberty_{Path(path).stem}")
    pins = {}
    for line in lines:
        if line.startswith("pin "):
            _, name, direction = line.split()
            pins[name] = direction
    return pins


def lef_view(path, tech, top, reader, work):
    lines = run_tool(reader, LEF_SHAPES % {"path": path, "tech": tech, "top": top}, work, f"lef_{Path(path).stem}")
    view = {"pins": {}, "shapes": [], "obstructions": []}
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "units":
            units = float(fields[1])
        elif fields[0] == "size":
            view["size"] = (int(fields[1]), int(fields[2]))
        elif fields[0] == "pin":
            view["pins"][fields[1]] = (fields[2].lower(), fields[3])
        elif fields[0] in ("shape", "obstruction"):
            box = tuple(int(value) / units for value in fields[3:7])
            view["shapes" if fields[0] == "shape" else "obstructions"].append((fields[1], fields[2], box))
    view["size"] = tuple(value / units for value in view["size"])
    return view


# CHECKS

def compare(report, name, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(pin for pin in set(expected) & set(found) if expected[pin] != found[pin])
    faults = [f"{label} {pins[:5]}" for label, pins in (("missing", missing), ("extra", extra),
                                                         ("other direction", turned)) if pins]
    report.check(name, not faults, f"{len(found)} pins with the RTL's names and directions" if not faults
                 else f"{len(found)} pins against {len(expected)}; " + "; ".join(faults))


def check_supplies(report, view):
    supplies = {name: kind for name, (_, kind) in view["pins"].items() if kind in ("POWER", "GROUND")}
    layers = {layer for name, layer, _ in view["shapes"] if name in supplies}
    kinds = sorted(supplies.values())
    report.check("supply pins", kinds == ["GROUND", "POWER"] and layers == {SUPPLY_LAYER},
                 f"{', '.join(f'{name} ({kind})' for name, kind in sorted(supplies.items()))} on "
                 f"{' '.join(sorted(layers)) or 'no layer'}")


def check_keepout(report, view, keepout):
    x1, y1, x2, y2 = keepout
    shapes = [(f"pin {name}", layer, box) for name, layer, box in view["shapes"]]
    shapes += [("an obstruction", layer, box) for _, layer, box in view["obstructions"]]
    inside = [(name, layer, box) for name, layer, box in shapes
              if layer not in ABOVE_KEEPOUT and box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1]
    report.check("keep-out", not inside, f"nothing below M8 in ({x1}, {y1}) to ({x2}, {y2})" if not inside else
                 "; ".join(f"{name} on {layer} at {box}" for name, layer, box in inside[:5]))


def check_sides(report, view, signal_pins, pin_order):
    width, height = view["size"]
    edges = {}
    for name, layer, box in view["shapes"]:
        if name in signal_pins:
            edges.setdefault(name, set()).update(
                side for side, touches in (("west", box[0] <= 0), ("east", box[2] >= width),
                                           ("south", box[1] <= 0), ("north", box[3] >= height)) if touches)
    counts = {}
    wrong = []
    for name in signal_pins:
        side = next((side for prefix, side in SIDES if name.startswith(prefix)), "south")
        if edges.get(name) != {side}:
            wrong.append(f"{name} on {' '.join(sorted(edges.get(name, []))) or 'no edge'}")
        counts[side] = counts.get(side, 0) + 1
    report.check("pin sides", not wrong, ", ".join(f"{count} {side}" for side, count in sorted(counts.items()))
                 + (f"; wrong: {wrong[:5]}" if wrong else ""))

    west = sorted((min(box[1] for pin, _, box in view["shapes"] if pin == name), name)
                  for name in signal_pins if name.startswith("ffe_"))
    listed = [row["port"] for row in sorted(pin_order, key=lambda row: int(row["position_from_south"]))]
    order = [name for _, name in west]
    first = next((index for index, (a, b) in enumerate(zip(order, listed)) if a != b), None)
    passed = order == listed
    report.check("west pin order", passed, f"{len(order)} pins from the south in the FFE's order" if passed else
                 f"{len(order)} pins against {len(listed)} listed; first difference at position {first}")


def main():
    parser = argparse.ArgumentParser(description="Reads the hand-off views back and holds their pins to the RTL.")
    parser.add_argument("--rtl", required=True, help="design.json, which names the top and its files")
    parser.add_argument("--liberty", nargs="+", required=True, help="timing models")
    parser.add_argument("--lef", required=True, help="abstract LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--plan", required=True, help="plan.json written by flow/floorplan.py")
    parser.add_argument("--pin-order", required=True, help="FFE hand-off file")
    parser.add_argument("--sta", required=True, help="command that runs a Tcl file in OpenSTA")
    parser.add_argument("--lef-reader", required=True, help="command that runs a Tcl file in OpenROAD")
    parser.add_argument("--work", required=True, help="folder for the readers' scripts and logs")
    args = parser.parse_args()

    report = Report()
    work = Path(args.work)
    try:
        top, ports = rtl_ports(args.rtl)
        keepout = json.loads(Path(args.plan).read_text())["keepout"]
        pin_order = list(csv.DictReader(line for line in Path(args.pin_order).read_text().splitlines()
                                        if not line.startswith("#")))
        for path in args.liberty:
            compare(report, f"timing model {Path(path).name}", ports, liberty_pins(path, top, args.sta, work))
        view = lef_view(args.lef, args.tech_lef, top, args.lef_reader, work)
        signals = {name: direction for name, (direction, kind) in view["pins"].items() if kind == "SIGNAL"}
        compare(report, f"abstract {Path(args.lef).name}", ports, signals)
        check_supplies(report, view)
        check_keepout(report, view, keepout)
        check_sides(report, view, signals, pin_order)
    except (Unreadable, OSError, KeyError, ValueError, IndexError) as error:
        print(f"hand-off check: cannot read the inputs: {type(error).__name__} {error}")
        sys.exit(2)

    print(f"hand-off check: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
