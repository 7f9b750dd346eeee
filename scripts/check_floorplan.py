#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# TARGETS
UTILIZATION = 0.53
# From release 3.0 the outline is the released one, so the starting figure follows the netlist in it.
PLAN_TOLERANCE = 0.01
# Repair buffers come on top of the scanned netlist; the placed figure may rise to the placer's density.
PLACED_BAND = (0.52, 0.60)
ASPECT = (1.5, 1.7)
KEEPOUT = 25.0
MACRO = "fakeregfile_128x64"
MACROS = 8
CHAINS = 16
SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
HORIZONTAL = {"M2", "M4", "M6"}
VERTICAL = {"M1", "M3", "M5", "M7"}
SYNCHRONIZER = re.compile(r"u_\w*reset_sync")
SPARE = "spare_"
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class Unparsed(Exception):
    pass


# LEF AND DEF

def read_lefs(paths):
    masters, spacings = {}, {}
    for path in paths:
        name = layer = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            words = line.split()
            if not name and words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and line.split("#", 1)[0].split()[:1] == ["SPACING"]:
                rule = line.split("#", 1)[0].split()
                if len(rule) == 3 and rule[2] == ";":
                    spacings.setdefault(layer, float(rule[1]))
            elif layer and words == ["END", layer]:
                layer = None
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise Unparsed(f"{path}:{number}: SIZE line '{line.strip()}'")
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words == ["END", name]:
                name = None
    return masters, spacings


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if any(part.strip() for part in text):
        raise Unparsed(f"statement without its ';': {' '.join(text)[:80]}")


def points(words, index=0):
    found, last = [], (None, None)
    while index + 3 < len(words) and words[index] == "(":
        x, y = words[index + 1], words[index + 2]
        x = last[0] if x == "*" else int(x)
        y = last[1] if y == "*" else int(y)
        found.append((x, y))
        last = (x, y)
        index += 4
    return found, index


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "special": [], "wires": [],
              "connections": defaultdict(dict), "nets": defaultdict(list), "tracks": {}}
    lines = Path(path).read_text().splitlines()
    section = None
    body = []
    for line in lines:
        words = line.split()
        if not words or words[0] == "#":
            continue
        if section:
            if words[:2] == ["END", section]:
                parse_section(design, section, body)
                section, body = None, []
            else:
                body.append(line)
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS"):
            section = words[0]
        elif words[0] == "UNITS":
            design["units"] = int(words[3])
        elif words[0] == "DIEAREA":
            corners, _ = points(words, 1)
            if len(corners) != 2:
                raise Unparsed(f"{path}: DIEAREA is not a rectangle")
            design["die"] = (*corners[0], *corners[1])
        elif words[0] == "ROW":
            x, y, across, up, step = int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])
            design["rows"].append((x, y, x + across * step, y))
        elif words[0] == "TRACKS":
            design["tracks"][(words[-2], words[1])] = (int(words[2]), int(words[6]))
    if section:
        raise Unparsed(f"{path}: section {section} has no END")
    if not design["components"] or not design["pins"] or not design["nets"]:
        raise Unparsed(f"{path}: no components, pins or nets")
    for key in ("units", "die"):
        if key not in design:
            raise Unparsed(f"{path}: no {key.upper()} statement")
    return design


def parse_section(design, section, body):
    for statement in statements(body):
        words = statement.replace(";", " ;").split()
        if words[0] != "-":
            raise Unparsed(f"{section}: '{statement[:80]}'")
        if section == "COMPONENTS":
            name, master = words[1].replace("\\", ""), words[2]
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
            if status is None:
                raise Unparsed(f"COMPONENTS: no placement for {name}")
            at = words.index(status)
            corner = (int(words[at + 2]), int(words[at + 3])) if status != "UNPLACED" else None
            orient = words[at + 5] if status != "UNPLACED" else None
            design["components"][name] = {"master": master, "status": status, "at": corner, "orient": orient}
        elif section == "PINS":
            name = words[1].replace("\\", "")
            layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
            status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
            if layer is None or status is None:
                design["pins"][name] = {"placed": False}
                continue
            (x1, y1), (x2, y2) = points(words, words.index("LAYER") + 2)[0]
            at = words.index(status)
            x, y = int(words[at + 2]), int(words[at + 3])
            if words[at + 5] != "N":
                raise Unparsed(f"PINS: {name} has orientation {words[at + 5]}")
            special = "SPECIAL" in words
            design["pins"][name] = {"placed": True, "layer": layer, "box": (x + x1, y + y1, x + x2, y + y2),
                                    "special": special}
        elif section == "BLOCKAGES":
            kind = words[1]
            layer = words[2] if kind == "LAYER" else None
            corners, _ = points(words, words.index("RECT") + 1)
            design["blockages"].append((kind, layer, (*corners[0], *corners[1])))
        elif section in ("SPECIALNETS", "NETS"):
            net = words[1].replace("\\", "")
            read_net(design, section, net, words)


def read_net(design, section, net, words):
    index = 2
    while index < len(words) and words[index] == "(":
        owner, pin = words[index + 1].replace("\\", ""), words[index + 2]
        if section == "NETS":
            design["nets"][net].append((owner, pin))
            if owner != "PIN":
                design["connections"][owner][pin] = net
        index += 4
    shapes = design["special"] if section == "SPECIALNETS" else design["wires"]
    while index < len(words):
        if words[index] in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and \
                re.match(r"^(M\d|V\d|Pad)$", words[index + 1]):
            layer = words[index + 1]
            index += 2
            width = 0
            if section == "SPECIALNETS":
                width = int(words[index])
                index += 1
                while words[index] == "+":
                    index += 3 if words[index + 1] == "SHAPE" else 2
            route, index = points(words, index)
            # a wire without a width still covers its centre line
            half = max(width // 2, 1)
            for (x1, y1), (x2, y2) in zip(route, route[1:]):
                shapes.append((net, layer, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                            max(y1, y2) + half)))
            if len(route) == 1:
                x, y = route[0]
                shapes.append((net, layer, (x - half, y - half, x + half, y + half)))
        else:
            index += 1


# CHECKS

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def covers(box, other):
    return box[0] <= other[0] and box[1] <= other[1] and box[2] >= other[2] and box[3] >= other[3]


def component_box(component, masters, units):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * units), y + round(height * units))


def free_area(plan):
    core = plan["core"]
    keepout = plan["keepout"]
    return (core[2] - core[0]) * (core[3] - core[1]) - (core[2] - keepout[0]) * (core[3] - keepout[1])


def spare_cells(design, masters):
    names = [name for name in design["components"] if name.startswith(SPARE)]
    area = sum(masters[design["components"][name]["master"]]["size"][0] *
               masters[design["components"][name]["master"]]["size"][1] for name in names)
    return len(names), area


# The starting figure is the scanned netlist's, before spare cells are added; the figure with them is
# shown beside it and not judged.
def check_plan(report, plan, design, masters):
    spares, spare_area = spare_cells(design, masters)
    with_spares = plan["utilization"] + spare_area / free_area(plan)
    report.check("plan utilization", plan["utilization_target"] == UTILIZATION and
                 abs(plan["utilization"] - UTILIZATION) <= PLAN_TOLERANCE,
                 f"target {plan['utilization_target']}, scanned netlist and macros fill "
                 f"{100 * plan['utilization']:.2f}% of the core less the keep-out (the specification's {100 * UTILIZATION:.0f}%), "
                 f"{100 * with_spares:.2f}% with {spares} spare cells")
    low, high = (int(layer[1:]) for layer in plan["signal_layers"])
    clock_low, clock_high = (int(layer[1:]) for layer in plan["clock_layers"])
    report.check("routing layers", 1 <= low <= high <= 7 and 1 <= clock_low <= clock_high <= 7,
                 f"signals {plan['signal_layers'][0]} to {plan['signal_layers'][1]}, "
                 f"clocks {plan['clock_layers'][0]} to {plan['clock_layers'][1]}")


def check_outline(report, design, plan, masters):
    units = design["units"]
    x1, y1, x2, y2 = design["die"]
    width, height = (x2 - x1) / units, (y2 - y1) / units
    report.check("outline", (x1, y1) == (0, 0) and ASPECT[0] <= width / height <= ASPECT[1] and
                 [width, height] == plan["die"][2:],
                 f"{width} x {height} um, {width / height:.3f}:1, plan {plan['die'][2]} x {plan['die'][3]} um")

    unplaced = [name for name, component in design["components"].items() if component["status"] == "UNPLACED"]
    unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
    if unknown:
        raise Unparsed(f"masters without LEF: {' '.join(unknown[:5])}")
    report.check("placed", not unplaced, f"{len(unplaced)} unplaced of {len(design['components'])} instances")

    cell_area = macro_area = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        area = master["size"][0] * master["size"][1]
        if master["class"] == "CORE" and not name.startswith(SPARE):
            cell_area += area
        elif master["class"] == "BLOCK":
            macro_area += area
    free = free_area(plan)
    utilization = (cell_area + macro_area) / free
    spares, spare_area = spare_cells(design, masters)
    report.check("placed utilization", PLACED_BAND[0] <= utilization <= PLACED_BAND[1],
                 f"cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 fill {100 * utilization:.2f}% "
                 f"of the core less the keep-out, band {100 * PLACED_BAND[0]:.0f} to {100 * PLACED_BAND[1]:.0f}%; "
                 f"{100 * (utilization + spare_area / free):.2f}% with {spares} spare cells ({spare_area:.1f} um2)")


def check_keepout(report, design, plan, masters, spacings):
    units = design["units"]
    die = design["die"]
    box = tuple(round(value * units) for value in plan["keepout"])
    corner = (die[2] - round(KEEPOUT * units), die[3] - round(KEEPOUT * units), die[2], die[3])
    report.check("keep-out size", covers(box, corner) and box[2:] == die[2:] and
                 box[2] - box[0] < round((KEEPOUT + 0.3) * units) and box[3] - box[1] < round((KEEPOUT + 0.3) * units),
                 f"({box[0] / units}, {box[1] / units}) to ({box[2] / units}, {box[3] / units}) um at the north-east corner")

    kinds = {(kind, layer) for kind, layer, rect in design["blockages"] if covers(rect, box)}
    missing = [f"{layer}" for layer in sorted(SIGNAL_LAYERS) if ("LAYER", layer) not in kinds]
    if ("PLACEMENT", None) not in kinds:
        missing.append("placement")
    report.check("keep-out blockages", not missing, "placement and M1 to M7 blocked" if not missing else
                 f"no blockage over it for {' '.join(missing)}")

    # Each clear corner of the released abstracts is blocked on M1 to M7 up to the die's north-east corner,
    # from no more than the layer's minimum spacing inside its west and south edges, since the router keeps
    # that spacing from a blockage.
    corners = plan.get("clear_corners") or []
    open_layers = [] if corners else ["the plan gives no clear corner"]
    for corner in corners:
        x1, y1, x2, y2 = (round(value * units) for value in corner)
        for layer in sorted(SIGNAL_LAYERS):
            inset = round(spacings[layer] * units)
            if not any(kind == "LAYER" and blocked == layer and covers((x1, y1, x2, y2), rect)
                       and rect[0] <= x1 + inset and rect[1] <= y1 + inset and rect[2:] == (x2, y2)
                       for kind, blocked, rect in design["blockages"]):
                open_layers.append(f"{layer} from ({x1 / units}, {y1 / units})")
    report.check("clear-corner blockages", not open_layers,
                 f"M1 to M7 blocked from one spacing inside {len(corners)} clear corner(s) of the released abstracts"
                 if not open_layers else f"not blocked: {', '.join(open_layers[:4])}")

    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 1), box)]
    cells = [name for name, component in design["components"].items() if component["at"] and
             overlaps(component_box(component, masters, units), box)]
    pins = [name for name, pin in design["pins"].items() if pin["placed"] and not pin["special"] and
            overlaps(pin["box"], box)]
    wires = [f"{net} on {layer}" for net, layer, rect in design["special"] + design["wires"]
             if layer not in ("M8", "M9", "V8", "Pad") and overlaps(rect, box)]
    report.check("keep-out empty", not (rows or cells or pins or wires),
                 f"{len(rows)} rows, {len(cells)} cells, {len(pins)} pins, {len(wires)} wires below M8 inside"
                 + (f", first {(cells + pins + wires)[:3]}" if cells or pins or wires else ""))


def check_pins(report, design, plan, hand_off):
    units = design["units"]
    die = design["die"]
    keepout_y = round(plan["keepout"][1] * units)
    sides = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin.get("special"):
            continue
        if not pin["placed"]:
            sides["unplaced"].append(name)
            continue
        x1, y1, x2, y2 = pin["box"]
        side = "west" if x1 == die[0] else "east" if x2 == die[2] else "south" if y1 == die[1] else \
            "north" if y2 == die[3] else "inside"
        sides[side].append(name)

    west = sorted(sides["west"], key=lambda name: design["pins"][name]["box"][1])
    east = sorted(sides["east"], key=lambda name: design["pins"][name]["box"][1])
    south = sides["south"]
    stray = sides["unplaced"] + sides["north"] + sides["inside"]
    report.check("pins placed", not stray and len(west) + len(east) + len(south) == 901,
                 f"{len(west)} west, {len(east)} east, {len(south)} south, {len(stray)} elsewhere {stray[:3]}")

    report.check("west pins", west == [row[1] for row in hand_off] and
                 all(design["pins"][row[1]]["layer"] == row[3] for row in hand_off if row[1] in design["pins"]),
                 f"{len(west)} pins south to north against {len(hand_off)} of the hand-off order")

    def symbol(name):
        if name == "fec_valid":
            return -1
        bit = int(name.split("[")[1].rstrip("]"))
        return bit // (10 if name.startswith("fec_soft") else 2)

    east_ok = all(name.startswith("fec_") for name in east) and len(east) == 301 and east[0] == "fec_valid" and \
        all(symbol(a) <= symbol(b) for a, b in zip(east, east[1:])) and \
        all(design["pins"][name]["box"][3] <= keepout_y for name in east)
    report.check("east pins", east_ok, f"{len(east)} fec pins below the keep-out, symbol 0 at the south")

    centre = (die[0] + die[2]) / 2
    clock = design["pins"].get("clk", {})
    clock_ok = "clk" in south and abs((clock["box"][0] + clock["box"][2]) / 2 - centre) <= units
    report.check("south pins", clock_ok and not any(name.startswith(("ffe_", "fec_")) for name in south),
                 f"{len(south)} pins, clk {'at' if clock_ok else 'away from'} the centre")

    layers = {name: pin["layer"] for name, pin in design["pins"].items() if pin["placed"] and not pin["special"]}
    wrong = {name for name in west + east if layers[name] not in HORIZONTAL}
    wrong |= {name for name in south if layers[name] not in VERTICAL}
    wrong |= {name for name, layer in layers.items() if layer not in SIGNAL_LAYERS}
    report.check("pin layers", not wrong, f"{len(wrong)} pins on a layer across their edge or above M7 "
                 f"{sorted(wrong)[:3]}")


def check_macros(report, design, plan, masters):
    units = design["units"]
    macros = sorted(((name, component) for name, component in design["components"].items()
                     if component["master"] == MACRO), key=lambda item: item[1]["at"][0])
    boxes = [component_box(component, masters, units) for _, component in macros]
    orients = [component["orient"] for _, component in macros]
    core_top = round(plan["core"][3] * units)
    keepout_x = round(plan["keepout"][0] * units)
    track = design["tracks"].get(("M4", "Y"))
    if track is None:
        raise Unparsed("no M4 tracks in the DEF")
    offset, step = track
    # pins sit 0.060 um above a multiple of 0.144 um in the macro, on M4 tracks when y is on the step
    pin_y = round(0.060 * units)
    report.check("macro count", len(macros) == MACROS, f"{len(macros)} {MACRO}")
    report.check("macro row", len(macros) == MACROS and len({box[1] for box in boxes}) == 1 and
                 all(core_top - round(0.27 * units) <= box[3] <= core_top for box in boxes) and
                 all(box[2] <= keepout_x for box in boxes),
                 f"one row along the north edge of the core, west of the keep-out")
    pairs_ok = orients == ["N", "FN"] * (MACROS // 2) and \
        all(boxes[index][2] == boxes[index + 1][0] for index in range(0, len(boxes) - 1, 2)) and \
        all(boxes[index + 1][0] - boxes[index][2] >= round(4 * units) for index in range(1, len(boxes) - 1, 2))
    report.check("macro pairs", pairs_ok, f"orientations west to east {' '.join(map(str, orients))}, "
                 "each R0 abutting an MY, pin edges on channels")
    report.check("macro grid", all((box[1] + pin_y - offset) % step == 0 for box in boxes),
                 f"pins on M4 tracks (offset {offset}, step {step})")


def read_chains(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise Unparsed(f"{path}: no title line")
    rows = list(csv.reader(lines[1:]))
    if rows[0] != ["chain", "position", "instance"]:
        raise Unparsed(f"{path}: header {rows[0]}")
    chains = defaultdict(list)
    for row in rows[1:]:
        if len(row) != 3:
            raise Unparsed(f"{path}: row {row}")
        chain, position, instance = int(row[0]), int(row[1]), row[2]
        if position != len(chains[chain]):
            raise Unparsed(f"{path}: chain {chain} position {position} out of order")
        chains[chain].append(instance)
    return chains


def next_member(design, loads, net, chain):
    # the flop whose scan input hangs on this net, or the scan output, found breadth first past
    # buffers and inverters; repair may move a scan input to any copy of the same polarity
    frontier, seen = [(net, 0)], {net}
    for depth in range(12):
        following = []
        for current, inversions in frontier:
            pins = loads[current]
            if inversions % 2 == 0:
                if ("PIN", f"scan_out[{chain}]") in pins:
                    return "scan_out"
                scan = [owner for owner, pin in pins if pin == "SI"]
                if len(scan) > 1:
                    return None
                if scan:
                    return scan[0]
            for owner, pin in pins:
                master = design["components"].get(owner, {}).get("master", "")
                output = design["connections"][owner].get("Y")
                if pin == "A" and PASS_THROUGH.match(master) and output and output not in seen:
                    seen.add(output)
                    following.append((output, inversions + ("INV" in master)))
        frontier = following
    return None


def trace(design, loads, chain):
    net = next((net for net, pins in loads.items() if ("PIN", f"scan_in[{chain}]") in pins), None)
    order = []
    while net is not None and len(order) <= len(design["components"]):
        member = next_member(design, loads, net, chain)
        if member == "scan_out":
            return order, bool(order)
        if member is None:
            return order, False
        order.append(member)
        net = design["connections"][member].get("QN")
    return order, False


def check_scan(report, design, chains):
    sizes = [len(chains.get(chain, [])) for chain in range(CHAINS)]
    members = [instance for chain in chains.values() for instance in chain]
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    report.check("chains listed", sorted(chains) == list(range(CHAINS)) and max(sizes) - min(sizes) <= 1 and
                 len(members) == len(set(members)) and set(members) == scan_flops,
                 f"{len(chains)} chains of {min(sizes)} to {max(sizes)} flops, {len(set(members))} of "
                 f"{len(scan_flops)} scan flops")
    synchronizers = [instance for instance in members if SYNCHRONIZER.search(instance)]
    report.check("synchronizers off the chains", not synchronizers, f"{len(synchronizers)} synchronizer flops in chains")
    broken = []
    for chain in range(CHAINS):
        order, ends = trace(design, design["nets"], chain)
        if not ends or order != chains.get(chain):
            broken.append(f"chain {chain} ({len(order)} traced, {'ends' if ends else 'does not end'} on scan_out)")
    report.check("chains stitched", not broken, f"{CHAINS - len(broken)} of {CHAINS} run from scan_in to scan_out "
                 f"in the listed order" + (f"; {broken[:3]}" if broken else ""))


def check_wires(report, design):
    high = sorted({layer for _, layer, _ in design["wires"] if layer not in SIGNAL_LAYERS})
    report.check("signal wires", not high, f"{len(design['wires'])} wire pieces, none above M7" if not high else
                 f"signal wires on {' '.join(high)}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed design and the flow's plan to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--plan", required=True, help="plan.json written by flow/floorplan.py")
    parser.add_argument("--chains", required=True, help="scan chain order written by flow/scan_chains.tcl")
    parser.add_argument("--pin-order", required=True, help="FFE hand-off file")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        plan = json.loads(Path(args.plan).read_text())
        masters, spacings = read_lefs(args.lef)
        design = read_def(args.def_file)
        chains = read_chains(args.chains)
        hand_off_lines = Path(args.pin_order).read_text().splitlines()
        hand_off = list(csv.reader(hand_off_lines[2:]))
        check_plan(report, plan, design, masters)
        check_outline(report, design, plan, masters)
        check_keepout(report, design, plan, masters, spacings)
        check_pins(report, design, plan, hand_off)
        check_macros(report, design, plan, masters)
        check_scan(report, design, chains)
        check_wires(report, design)
    except (Unparsed, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"floorplan check: cannot read the inputs: {type(error).__name__} {error}")
        sys.exit(2)

    print(f"floorplan check: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
