#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# TARGETS
# The plan's reach: the grid's farthest row site lies 18.5 um from an island, in the corner of a macro
# channel, and the bound leaves room for an island that had to step aside for a tap.
REACH = 20.0
THRESHOLD = "_ASAP7_75t_R"
GATES = {
    "inv_0": "INVx1", "inv_1": "INVx2", "buf_0": "BUFx2", "buf_1": "BUFx4",
    "nand2_0": "NAND2x1", "nor2_0": "NOR2x1", "and2_0": "AND2x2", "or2_0": "OR2x2",
    "aoi21_0": "AOI21x1", "oai21_0": "OAI21x1", "aoi22_0": "AOI22x1", "oai22_0": "OAI22x1",
    "xor2_0": "XOR2x1", "xnor2_0": "XNOR2x1",
}
FLOP = "SDFHx1"
TIE = "TIELOx1"
TIE_HIGH = "TIEHIx1"
CLOCKS = ("clk", "cfg_clk")
CLOCK_GATE = re.compile(r"^u_cfg_clock_gate")
SCAN_ENABLE = "scan_en"
SCAN_PINS = {"SI", "SE"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = re.compile(r"^spare_(i\d+)_([a-z0-9]+)_(\d+)$")
COVER_LAYERS = ("M1", "V1", "M2")
BUCKET = 2000


class Unparsed(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems, detail):
        print(f"{'FAIL' if problems else 'PASS'} {name}: {detail}"
              + (f"; {len(problems)} found, first {problems[:4]}" if problems else ""))
        if problems:
            self.failures += 1


# LEF

def read_lefs(paths):
    masters, widths, vias = {}, {}, {}
    for path in paths:
        macro = pin = layer = via = None
        shapes_layer = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": "", "size": None, "pins": {}}
            elif words[0] == "LAYER" and len(words) == 2 and macro is None and via is None:
                layer = words[1]
            elif words[0] == "VIA" and len(words) >= 2 and macro is None:
                via = words[1]
                vias[via] = []
            elif macro:
                if words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise Unparsed(f"{path}:{number}: SIZE line '{line.strip()}'")
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
                elif pin and words[0] == "DIRECTION":
                    masters[macro]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    masters[macro]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "LAYER":
                    shapes_layer = words[1]
                elif pin and words[0] == "RECT":
                    x1, y1, x2, y2 = map(float, words[1:5])
                    masters[macro]["pins"][pin]["shapes"].append((shapes_layer, (x1, y1, x2, y2)))
                elif pin and words == ["END", pin]:
                    pin = None
                elif words == ["END", macro]:
                    macro = None
            elif via:
                if words[0] == "LAYER":
                    shapes_layer = words[1]
                elif words[0] == "RECT":
                    x1, y1, x2, y2 = map(float, words[1:5])
                    vias[via].append((shapes_layer, (x1, y1, x2, y2)))
                elif words == ["END", via]:
                    via = None
            elif layer:
                if words[0] == "WIDTH" and len(words) >= 3 and words[2] == ";" and layer not in widths:
                    widths[layer] = float(words[1])
                elif words == ["END", layer]:
                    layer = None
    return masters, widths, vias


# DEF

def section(text, keyword, required=True):
    start = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    end = re.search(rf"^END {keyword}\b", text, re.M)
    if not start or not end:
        if required:
            raise Unparsed(f"no {keyword} section")
        return 0, ""
    return int(start.group(1)), text[start.end():end.start()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_routing):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unparsed(f"{path}: no UNITS line")
    design = {"units": int(units.group(1)), "components": {}, "ports": {}, "nets": {}, "vias": {}, "routing": []}

    component = re.compile(r"^-\s+(\S+)\s+(\S+)\b.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                           re.S)
    declared, body = section(text, "COMPONENTS")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = component.match(statement)
        if not match:
            raise Unparsed(f"{path}: component '{statement[:80]}' is not placed or not read")
        name, master, status, x, y, orient = match.groups()
        design["components"][unescape(name)] = {"master": master, "status": status, "at": (int(x), int(y)),
                                                "orient": orient}
    if len(design["components"]) != declared:
        raise Unparsed(f"{path}: COMPONENTS declares {declared} and lists {len(design['components'])}")

    _, body = section(text, "PINS")
    for statement in body.split(";"):
        words = statement.split()
        if words:
            if "DIRECTION" not in words:
                raise Unparsed(f"{path}: pin {words[1]} has no direction")
            design["ports"][unescape(words[1])] = words[words.index("DIRECTION") + 1]

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    declared, body = section(text, "NETS")
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            raise Unparsed(f"{path}: net '{statement[:80]}'")
        head, _, rest = statement.partition("+")
        name = unescape(head.split()[1])
        design["nets"][name] = [(unescape(owner), pin) for owner, pin in connection.findall(head)]
        if with_routing and rest:
            design["routing"].append((name, rest))
    if len(design["nets"]) != declared:
        raise Unparsed(f"{path}: NETS declares {declared} and lists {len(design['nets'])}")

    if with_routing:
        design["tracks"] = [(int(start), int(count), int(step)) for start, count, step in
                            re.findall(r"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M2 ;", text, re.M)]
        if not design["tracks"]:
            raise Unparsed(f"{path}: no M2 tracks")
        _, body = section(text, "VIAS", required=False)
        for statement in body.split(";"):
            if statement.strip():
                name, shapes = read_via(statement)
                design["vias"][name] = shapes
        _, body = section(text, "SPECIALNETS", required=False)
        for statement in body.split(";"):
            statement = statement.strip()
            if statement:
                head, _, rest = statement.partition("+")
                design["routing"].append((unescape(head.split()[1]), "+" + rest))
    return design


def read_via(statement):
    words = statement.replace("(", " ").replace(")", " ").split()
    name = words[1]
    shapes = []
    if "RECT" in words:
        for index, word in enumerate(words):
            if word == "RECT":
                layer = words[index + 1]
                x1, y1, x2, y2 = map(int, words[index + 2:index + 6])
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        return name, shapes
    if "VIARULE" not in words:
        raise Unparsed(f"via {name}: neither rectangles nor a via rule")
    values = {}
    for key, count in (("CUTSIZE", 2), ("LAYERS", 3), ("CUTSPACING", 2), ("ENCLOSURE", 4), ("ROWCOL", 2),
                       ("ORIGIN", 2), ("OFFSET", 4)):
        if key in words:
            at = words.index(key)
            values[key] = words[at + 1:at + 1 + count]
    cut_x, cut_y = map(int, values["CUTSIZE"])
    space_x, space_y = map(int, values["CUTSPACING"])
    rows, columns = map(int, values.get("ROWCOL", ["1", "1"]))
    bottom_x, bottom_y, top_x, top_y = map(int, values["ENCLOSURE"])
    origin_x, origin_y = map(int, values.get("ORIGIN", ["0", "0"]))
    offsets = list(map(int, values.get("OFFSET", ["0", "0", "0", "0"])))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = values["LAYERS"]
    for layer, grow_x, grow_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                                    (cut, 0, 0, 0, 0),
                                                    (top, top_x, top_y, offsets[2], offsets[3])):
        x = origin_x + shift_x
        y = origin_y + shift_y
        shapes.append((layer, (x - width // 2 - grow_x, y - height // 2 - grow_y,
                               x + width // 2 + grow_x, y + height // 2 + grow_y)))
    return name, shapes


def route_shapes(design, widths, lef_vias, layers):
    # Wires are drawn to their default width with half a width beyond each end, unless a point gives its
    # own extension; vias take the shapes of their definition.
    units = design["units"]
    vias = {name: [(layer, tuple(round(value * units) for value in box)) for layer, box in shapes]
            for name, shapes in lef_vias.items()}
    vias.update(design["vias"])
    keywords = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
    for net, text in design["routing"]:
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        layer = None
        width = 0
        last = None
        while index < len(words):
            word = words[index]
            if word == "+":
                following = words[index + 1] if index + 1 < len(words) else ""
                if following in ("SHAPE", "MASK", "STYLE"):
                    index += 3
                    continue
                index += 1
                if following not in keywords:
                    layer = None
                continue
            if word in keywords:
                layer = words[index + 1]
                index += 2
                width = round(widths.get(layer, 0) * units)
                last = None
                if index < len(words) and re.fullmatch(r"\d+", words[index]):
                    width = int(words[index])
                    index += 1
                continue
            if layer is None:
                index += 1
                continue
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                if last is not None and layer in layers:
                    half = width // 2
                    (x1, y1), (x2, y2) = last, (x, y)
                    if y1 == y2:
                        yield net, layer, (min(x1, x2) - extension, y1 - half, max(x1, x2) + extension, y1 + half)
                    else:
                        yield net, layer, (x1 - half, min(y1, y2) - extension, x1 + half, max(y1, y2) + extension)
                last = (x, y)
                index = close + 1
                continue
            if word == "RECT":
                close = words.index(")", index + 2)
                values = list(map(int, words[index + 2:index + 6] if words[index + 1] == "(" else []))
                if len(values) != 4 or last is None:
                    raise Unparsed(f"net {net}: RECT without a point or four values")
                if layer in layers:
                    yield net, layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2],
                                       last[1] + values[3])
                index = close + 1
                continue
            if word in ("MASK", "TAPERRULE"):
                index += 2
                continue
            if word == "TAPER":
                index += 1
                continue
            if word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2:close]
                last = (last[0] if values[0] == "*" else int(values[0]), last[1] if values[1] == "*" else int(values[1]))
                index = close + 1
                continue
            if word in vias:
                if last is None:
                    raise Unparsed(f"net {net}: via {word} without a point")
                for via_layer, box in vias[word]:
                    if via_layer in layers:
                        yield net, via_layer, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])
                index += 1
                continue
            if re.fullmatch(r"[A-Za-z]\w*", word) and layer is not None and last is not None and word not in keywords:
                raise Unparsed(f"net {net}: unknown via or keyword '{word}'")
            index += 1


# GEOMETRY

def transform(box, orient, size):
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        corners = (x1, y1, x2, y2)
    elif orient == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        corners = (x1, height - y2, x2, height - y1)
    else:
        raise Unparsed(f"orientation {orient} is not read")
    return corners


def centre(component, masters, units):
    width, height = masters[component["master"]]["size"]
    x, y = component["at"]
    return x / units + width / 2, y / units + height / 2


# CONNECTIVITY

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = defaultdict(dict)
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                if owner != "PIN":
                    self.pin_net[owner][pin] = net

    def direction(self, owner, pin):
        # a port that enters the block drives its net, and one that leaves it loads its net
        if owner == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.design["ports"].get(pin), "INOUT")
        master = self.masters[self.design["components"][owner]["master"]]
        if pin not in master["pins"]:
            raise Unparsed(f"{owner} ({self.design['components'][owner]['master']}) has no pin {pin}")
        return master["pins"][pin]["direction"]

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.design["nets"].get(net, [])
                if self.direction(owner, pin) == "OUTPUT"]

    def master(self, owner):
        return self.design["components"][owner]["master"]

    def source(self, net):
        # Walks back through buffers and inverters to the first other driver; returns it with the
        # number of inversions on the way.
        inversions = 0
        for _ in range(64):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None, inversions
            owner, pin = drivers[0]
            if owner == "PIN" or not PASS_THROUGH.match(self.master(owner)):
                return drivers[0], inversions
            if "INV" in self.master(owner):
                inversions += 1
            net = self.pin_net[owner].get("A")
            if net is None:
                return None, inversions
        return None, inversions

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.design["nets"].get(net, [])
                if self.direction(owner, pin) == "INPUT"]

    def reached(self, net):
        # The loads at the end of every buffer and inverter chain that the net feeds.
        found = []
        frontier = [net]
        seen = {net}
        while frontier:
            current = frontier.pop()
            for owner, pin in self.design["nets"].get(current, []):
                if self.direction(owner, pin) != "INPUT":
                    continue
                output = self.pin_net[owner].get("Y") if owner != "PIN" else None
                if output and PASS_THROUGH.match(self.master(owner)):
                    if output not in seen:
                        seen.add(output)
                        frontier.append(output)
                else:
                    found.append((owner, pin))
        return found


def clock_of(netlist, net):
    if net is None:
        return None
    driver, _ = netlist.source(net)
    if driver is None:
        return None
    owner, pin = driver
    if owner == "PIN":
        return "clk" if pin == "clk" else None
    if CLOCK_GATE.match(owner):
        upstream = netlist.pin_net[owner].get("CLK")
        return "cfg_clk" if clock_of(netlist, upstream) == "clk" else None
    return None


# CHECKS

def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Unparsed(f"{path}: no title line")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != ["chain", "position", "instance"]:
        raise Unparsed(f"{path}: header {rows[:1]}")
    members = set()
    for row in rows[1:]:
        if len(row) != 3:
            raise Unparsed(f"{path}: row {row}")
        members.add(row[2])
    if not members:
        raise Unparsed(f"{path}: no chain members")
    return members


def read_binding(path):
    # The patch's gates bound to spares, one row each; the check reads the instance, kind and island.
    lines = [line for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    needed = {"gate", "kind", "island", "instance"}
    if not rows or not needed <= set(rows[0]):
        raise Unparsed(f"{path}: no rows with the columns {' '.join(sorted(needed))}")
    return rows


def islands_of(design):
    islands = defaultdict(dict)
    for name, component in design["components"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            raise Unparsed(f"spare cell {name} does not follow spare_<island>_<kind>_<n>")
        island, kind, number = match.groups()
        islands[island][f"{kind}_{number}"] = name
    if not islands:
        raise Unparsed("the DEF holds no spare cell")
    return islands


def check(design, masters, chains, binding, report):
    units = design["units"]
    netlist = Netlist(design, masters)
    islands = islands_of(design)
    spares = {name for cells in islands.values() for name in cells.values()}

    # CONTENTS
    missing, clocks_missing, held = [], [], []
    flop_clocks = {}
    for island, cells in sorted(islands.items()):
        for kind, cell in GATES.items():
            name = cells.get(kind)
            if name is None or netlist.master(name) != cell + THRESHOLD:
                missing.append(f"{island} {kind} {cell}")
        kinds = Counter(kind.rsplit("_", 1)[0] for kind in cells)
        unknown = sorted(set(kinds) - {kind.rsplit("_", 1)[0] for kind in GATES} - {"flop", "tie", "tiehi"})
        missing += [f"{island} unknown kind {kind}" for kind in unknown]
        ties = [name for kind, name in cells.items() if kind.startswith("tie_")]
        if not ties or any(netlist.master(name) != TIE + THRESHOLD for name in ties):
            missing.append(f"{island} tie {TIE}")
        highs = [name for kind, name in cells.items() if kind.startswith("tiehi_")]
        if len(highs) != 1 or netlist.master(highs[0]) != TIE_HIGH + THRESHOLD:
            missing.append(f"{island} tie-high {TIE_HIGH}, {len(highs)} found")
        found = set()
        for kind, name in cells.items():
            if kind.startswith("flop_"):
                if netlist.master(name) != FLOP + THRESHOLD:
                    missing.append(f"{island} {kind} {FLOP}")
                flop_clocks[name] = clock_of(netlist, netlist.pin_net[name].get("CLK"))
                found.add(flop_clocks[name])
        clocks_missing += [f"{island} {clock}" for clock in CLOCKS if clock not in found]
        held += [name for name in cells.values() if design["components"][name]["status"] != "FIXED"]
    count = len(spares)
    report.check("island contents", missing, f"{len(islands)} islands, {count} spare cells, each island with "
                 f"{len(GATES)} gates of the RVT list, a tie-low, a tie-high and scan flops")
    report.check("island clocks", clocks_missing, f"a flop on {' and a flop on '.join(CLOCKS)} in every island")
    report.check("spares fixed", held, f"{count - len(held)} of {count} spare cells FIXED")

    # BINDING
    # A bound spare gate serves the patch: its inputs may leave the tie, and its output must drive a load.
    # The tie-high binds as a gate, as the constant one of a patch.
    bound = {}
    if binding is not None:
        wrong = []
        gate_kinds = {kind.rsplit("_", 1)[0] for kind in GATES} | {"tiehi"}
        for row in binding:
            name = row["instance"]
            match = SPARE.match(name)
            if name not in spares or not match:
                wrong.append(f"{row['gate']} on {name}, no spare cell")
            elif match.group(2) not in gate_kinds or match.group(2) != row["kind"]:
                wrong.append(f"{row['gate']} of kind {row['kind']} on {name}")
            elif match.group(1) != row["island"]:
                wrong.append(f"{row['gate']} in island {row['island']} on {name}")
            elif name in bound:
                wrong.append(f"{row['gate']} on {name}, already bound to {bound[name]}")
            else:
                bound[name] = row["gate"]
        report.check("binding", wrong, f"{len(binding)} patch gates, each on a spare gate of its kind and island")

    # TIED INPUTS
    untied = []
    for island, cells in islands.items():
        for name in cells.values():
            if name in bound:
                continue
            for pin, info in masters[netlist.master(name)]["pins"].items():
                if info["direction"] != "INPUT" or info["use"] not in ("SIGNAL",) or pin in SCAN_PINS:
                    continue
                net = netlist.pin_net[name].get(pin)
                drivers = netlist.drivers(net) if net else []
                tie = drivers[0][0] if len(drivers) == 1 else None
                if tie is None or not tie.startswith(f"spare_{island}_tie_"):
                    untied.append(f"{name}/{pin}")
    report.check("tied inputs", untied, "every data input of a spare cell on a tie cell of its island")

    # OUTPUTS
    loaded = []
    idle = []
    for island, cells in islands.items():
        for kind, name in cells.items():
            for pin, info in masters[netlist.master(name)]["pins"].items():
                if info["direction"] != "OUTPUT":
                    continue
                net = netlist.pin_net[name].get(pin)
                if net is None:
                    if name in bound:
                        idle.append(f"{name}/{pin} ({bound[name]}) unconnected")
                    continue
                others = [driver for driver in netlist.drivers(net) if driver != (name, pin)]
                sinks = netlist.reached(net)
                if kind.startswith("tie_"):
                    # a bound inverter on the tie gives the patch a constant one, and ends the tie's reach
                    sinks = netlist.loads(net)
                    strays = [f"{owner}/{load}" for owner, load in sinks
                              if owner == "PIN" or not owner.startswith(f"spare_{island}_")]
                elif kind.startswith("flop_"):
                    scan = [sink for sink in sinks if sink[1] == "SI" or
                            (sink[0] == "PIN" and sink[1].startswith("scan_out"))]
                    strays = [f"{owner}/{load}" for owner, load in sinks if (owner, load) not in scan[:1]]
                    if len(scan) != 1:
                        strays.append(f"{len(scan)} scan loads")
                elif name in bound:
                    strays = []
                    if not sinks or others:
                        idle.append(f"{name}/{pin} ({bound[name]}) drives {len(sinks)} loads"
                                    + (f", shares its net with {others[:2]}" if others else ""))
                else:
                    strays = [f"{owner}/{load}" for owner, load in sinks]
                if strays or (others and name not in bound):
                    loaded.append(f"{name}/{pin} drives {(strays + [f'{o}/{p}' for o, p in others])[:3]}")
    report.check("unloaded outputs", loaded, "gate outputs drive nothing, ties only their island's inputs, "
                 "flop outputs only the next scan input" + (", bound gates aside" if binding is not None else ""))
    if binding is not None:
        report.check("bound spares", idle, f"{len(bound)} bound spare gates, each the only driver of a net "
                     f"with loads")

    # FLOPS ON TREE AND CHAINS
    off_tree = [f"{name} ({clock or 'no clock'})" for name, clock in flop_clocks.items() if clock not in CLOCKS]
    report.check("flops on the clock tree", off_tree, f"{len(flop_clocks)} spare flops traced to the clk pin "
                 f"or through the configuration clock gate")
    off_scan = []
    for name in flop_clocks:
        driver, inversions = netlist.source(netlist.pin_net[name].get("SE"))
        if driver != ("PIN", SCAN_ENABLE) or inversions % 2:
            off_scan.append(f"{name} SE")
        if name not in chains:
            off_scan.append(f"{name} not in the chain table")
        if netlist.pin_net[name].get("SI") is None:
            off_scan.append(f"{name} SI open")
    report.check("flops on the chains", off_scan, f"SE on {SCAN_ENABLE}, SI connected and a place in the chain "
                 f"table for every spare flop")

    # REACH
    centres = {}
    for island, cells in islands.items():
        points = [centre(design["components"][name], masters, units) for name in cells.values()]
        centres[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (0.0, None, None)
    beyond = []
    cells = 0
    for name, component in design["components"].items():
        kind = masters[component["master"]]["class"].split()
        if kind[:1] != ["CORE"] or kind[1:] in (["SPACER"], ["WELLTAP"], ["ANTENNACELL"]):
            continue
        cells += 1
        x, y = centre(component, masters, units)
        island, distance = min(((island, math.hypot(x - cx, y - cy)) for island, (cx, cy) in centres.items()),
                               key=lambda item: item[1])
        if distance > worst[0]:
            worst = (distance, name, island)
        if distance > REACH:
            beyond.append(f"{name} {distance:.1f} um")
    report.check("reach", beyond, f"worst standard cell {worst[1]} at {worst[0]:.1f} um from island {worst[2]}, "
                 f"reach {REACH:.0f} um")
    print(f"spare islands {len(islands)}, spare cells {count}, worst cell distance {worst[0]:.1f} um; "
          f"standard cells {cells} with spares, {cells - count} without")
    if binding is not None:
        report_use(islands, bound)
    return netlist, islands


def report_use(islands, bound):
    # Spare gates used by the patch and left free, island by island; flops and tie-low cells are not
    # counted, the tie-high is.
    print("spare use by island: gates used by the patch, gates free")
    used_total = free_total = 0
    for island, cells in sorted(islands.items()):
        gates = {kind: name for kind, name in cells.items() if not kind.startswith(("flop_", "tie_"))}
        used = sorted(kind for kind, name in gates.items() if name in bound)
        used_total += len(used)
        free_total += len(gates) - len(used)
        print(f"  {island}: {len(used):2d} used, {len(gates) - len(used):2d} free"
              + (f"; used {' '.join(used)}" if used else ""))
    print(f"spare gates used {used_total}, free {free_total}")


def covered_pins(design, masters, widths, vias, netlist, islands):
    # Spare pins under other nets' M1, V1 or M2 shapes: a later fix that uses such a pin must move them.
    # A pin is closed where every M2 track that crosses its M1 shape is taken over the shape, so that
    # no via can reach it without moving a wire.
    units = design["units"]
    pins = []
    index = defaultdict(list)
    for cells in islands.values():
        for name in cells.values():
            component = design["components"][name]
            master = masters[component["master"]]
            size = tuple(round(value * units) for value in master["size"])
            x, y = component["at"]
            for pin, info in master["pins"].items():
                if info["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                boxes = []
                for layer, box in info["shapes"]:
                    if layer != "M1":
                        continue
                    x1, y1, x2, y2 = transform(tuple(round(value * units) for value in box), component["orient"],
                                               size)
                    boxes.append((x + x1, y + y1, x + x2, y + y2))
                entry = len(pins)
                pins.append({"name": f"{name}/{pin}", "net": netlist.pin_net[name].get(pin),
                             "direction": info["direction"], "boxes": boxes, "by": set(), "wires": []})
                for box in boxes:
                    for bucket_x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
                        for bucket_y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                            index[(bucket_x, bucket_y)].append(entry)
    shapes = 0
    for net, layer, box in route_shapes(design, widths, vias, COVER_LAYERS):
        shapes += 1
        for bucket_x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for bucket_y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                for entry in index.get((bucket_x, bucket_y), ()):
                    pin = pins[entry]
                    if pin["net"] == net:
                        continue
                    if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                           for other in pin["boxes"]):
                        pin["by"].add(layer)
                        if layer == "M2":
                            pin["wires"].append(box)
    if shapes == 0:
        raise Unparsed("the DEF holds no routing on M1, V1 or M2")
    tracks = sorted({start + step * number for start, count, step in design["tracks"] for number in range(count)})
    closed = []
    for pin in pins:
        crossings = [(box, y) for box in pin["boxes"] for y in tracks if box[1] <= y <= box[3]]
        if crossings and all(any(wire[1] <= y <= wire[3] and wire[0] < box[2] and box[0] < wire[2]
                                 for wire in pin["wires"]) for box, y in crossings):
            closed.append(pin)
    covered = [pin for pin in pins if pin["by"]]
    print(f"covered spare pins: {len(covered)} of {len(pins)} "
          f"(unused outputs {sum(1 for pin in covered if pin['direction'] == 'OUTPUT' and not pin['net'])} of "
          f"{sum(1 for pin in pins if pin['direction'] == 'OUTPUT' and not pin['net'])}, "
          f"inputs {sum(1 for pin in covered if pin['direction'] == 'INPUT')} of "
          f"{sum(1 for pin in pins if pin['direction'] == 'INPUT')}); by layer "
          + ", ".join(f"{layer} {sum(1 for pin in covered if layer in pin['by'])}" for layer in COVER_LAYERS)
          + f"; {shapes} routing shapes read")
    print(f"closed spare pins, every M2 track over the pin taken: {len(closed)} "
          f"(unused outputs {sum(1 for pin in closed if pin['direction'] == 'OUTPUT' and not pin['net'])}, "
          f"inputs {sum(1 for pin in closed if pin['direction'] == 'INPUT')})"
          + (f", first {[pin['name'] for pin in closed[:4]]}" if closed else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds the spare islands of a placed or routed DEF to the plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--chains", required=True, help="chain table written by the scan stitching")
    parser.add_argument("--covered", action="store_true", help="also count spare pins under other nets' wires")
    parser.add_argument("--binding", help="binding of the patch's gates to spares (CSV), for a layout with a patch")
    args = parser.parse_args()

    report = Report()
    try:
        masters, widths, vias = read_lefs(args.lef)
        design = read_def(args.def_file, args.covered)
        unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
        if unknown:
            raise Unparsed(f"masters without LEF: {' '.join(unknown[:5])}")
        chains = read_chains(args.chains)
        binding = read_binding(args.binding) if args.binding else None
        netlist, islands = check(design, masters, chains, binding, report)
        if args.covered:
            covered_pins(design, masters, widths, vias, netlist, islands)
    except (Unparsed, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"spare check: cannot read the inputs: {type(error).__name__} {error}")
        sys.exit(2)

    print(f"spare check: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
