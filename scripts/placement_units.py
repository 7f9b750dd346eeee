#!/usr/bin/env python3
import argparse
import colorsys
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# SETTINGS
PATHS = 25
SOUTH_PATHS = range(0, 8)
MIDDLE_PATHS = range(8, 17)
NORTH_PATHS = range(17, 25)
MARKED_ENDPOINTS = 10
PICTURE_WIDTH = 800

# Flat names keep the hierarchy path of registers and macros. The combinational cells of synthesis and
# of repair have no path, so they take the unit of the registers they feed.
UNIT_PATTERNS = [
    (re.compile(r"^spare_"), "spare"),
    (re.compile(r"^g_path\[(\d+)\]\."), "path"),
    (re.compile(r"^u_level_slicer\."), "slicer"),
    (re.compile(r"^u_coef_bank\.products_south"), "copy_south"),
    (re.compile(r"^u_coef_bank\.products_middle"), "copy_middle"),
    (re.compile(r"^u_coef_bank\.products_north"), "copy_north"),
    (re.compile(r"^u_coef_bank\.products_engine"), "copy_engine"),
    (re.compile(r"^u_coef_bank\."), "bank"),
    (re.compile(r"^u_lms_engine\."), "engine"),
    (re.compile(r"^u_snapshot\."), "snapshot"),
    (re.compile(r"^u_(axi_slave|regs)\."), "configuration"),
    (re.compile(r"^(u_\w+_reset_sync\.|u_cfg_clock_gate\.|core_reset_delay|rst\$|cfg_clock_enable)"), "top"),
]
BUFFER_NAME = re.compile(r"^(clkbuf|rebuffer|hold|input|output|load_slew|split|wire|clkload)\d*")
PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|PHY_EDGE_ROW|DECAP)")
SCAN_PINS = {"SI", "SE"}

UNIT_TITLES = {
    "slicer": "input registers, level slicer",
    "bank": "coefficient bank",
    "copy_south": "south copy (paths 0-7)",
    "copy_middle": "middle copy (paths 8-16)",
    "copy_north": "north copy (paths 17-24)",
    "copy_engine": "engine copy",
    "engine": "LMS engine",
    "snapshot": "snapshot logic (macros grey)",
    "configuration": "AXI slave and registers",
    "top": "resets and clock gate",
    "buffer": "clock tree, port, repair buffers",
    "spare": "spare cells",
    "unknown": "not assigned",
}
COPIES = {"copy_south": SOUTH_PATHS, "copy_middle": MIDDLE_PATHS, "copy_north": NORTH_PATHS}

# COLOURS
FIXED_COLOURS = {
    "slicer": 0x8C510A,
    "bank": 0xE31A1C,
    "copy_south": 0xFF7F00,
    "copy_middle": 0xFF00CC,
    "copy_north": 0x7F0000,
    "copy_engine": 0xFB9A99,
    "engine": 0x6A3D9A,
    "snapshot": 0x505050,
    "configuration": 0xC7A96B,
    "top": 0x000000,
    "buffer": 0xC8C8C8,
    "spare": 0x000000,
    "unknown": 0xFFFFFF,
}


def path_colour(index):
    # A hue ramp from blue (path 0) through green to yellow (path 24).
    hue = (225.0 - 165.0 * index / (PATHS - 1)) / 360.0
    red, green, blue = colorsys.hsv_to_rgb(hue, 0.95, 0.9)
    return (int(red * 255) << 16) | (int(green * 255) << 8) | int(blue * 255)


def colour_of(unit):
    if unit.startswith("path"):
        return path_colour(int(unit[4:]))
    return FIXED_COLOURS[unit]


def unit_of_name(name):
    for pattern, unit in UNIT_PATTERNS:
        match = pattern.match(name)
        if match:
            return f"path{int(match.group(1))}" if unit == "path" else unit
    return None


def unit_order(unit):
    return (0, int(unit[4:]), "") if unit.startswith("path") else (1, 0, unit)


def family(unit):
    return "symbol paths" if unit.startswith("path") else title_of(unit)


def title_of(unit):
    return f"symbol path {unit[4:]}" if unit.startswith("path") else UNIT_TITLES[unit]


class Unparsed(Exception):
    pass


# LEF AND DEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": None, "outputs": set(), "clocks": set()}
            elif not name:
                continue
            elif words[:1] == ["CLASS"] and pin is None:
                masters[name]["class"] = words[1]
            elif words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif pin and words[:1] == ["DIRECTION"] and words[1] == "OUTPUT":
                masters[name]["outputs"].add(pin)
            elif pin and words[:2] == ["USE", "CLOCK"]:
                masters[name]["clocks"].add(pin)
            elif pin and words == ["END", pin]:
                pin = None
            elif words == ["END", name]:
                name = None
    return masters


def section(text, keyword):
    start = re.search(rf"^{keyword} \d+ ;", text, re.M)
    end = re.search(rf"^END {keyword}", text, re.M)
    if not start or not end:
        raise Unparsed(f"no {keyword} section")
    return text[start.end():end.start()]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unparsed(f"{path}: no UNITS or DIEAREA line")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "insts": {}, "pins": {}, "nets": {}}

    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.S)
    for statement in section(text, "COMPONENTS").split(";"):
        if not statement.strip():
            continue
        match = component.search(statement)
        if not match:
            raise Unparsed(f"{path}: component '{statement.strip()[:80]}'")
        name, master, x, y, orient = match.groups()
        design["insts"][unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)

    pin = re.compile(r"-\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    for statement in section(text, "PINS").split(";"):
        if not statement.strip():
            continue
        match = pin.search(statement)
        if not match:
            raise Unparsed(f"{path}: pin '{statement.strip()[:80]}'")
        design["pins"][unescape(match.group(1))] = (int(match.group(2)) / scale, int(match.group(3)) / scale)

    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for statement in section(text, "NETS").split(";"):
        head = statement.split("\n+", 1)[0].split(" + ", 1)[0].strip()
        if not head:
            continue
        if not head.startswith("-"):
            raise Unparsed(f"{path}: net '{head[:80]}'")
        name = unescape(head.split()[1])
        design["nets"][name] = [(unescape(inst), unescape(term)) for inst, term in connection.findall(head)]
    return design


# UNITS

def classify(design, masters):
    insts = design["insts"]
    unit = {}
    logic = set()
    for name, (master, *_rest) in insts.items():
        if master not in masters:
            raise Unparsed(f"master {master} of {name} is in no LEF")
        if PHYSICAL_NAME.match(name) or masters[master]["class"] not in ("CORE", "BLOCK"):
            continue
        found = unit_of_name(name)
        if found:
            unit[name] = found
        elif BUFFER_NAME.match(name):
            unit[name] = "buffer"
        else:
            logic.add(name)

    # Sinks and drivers of every cell, without clock and scan pins.
    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for terms in design["nets"].values():
        driver = [inst for inst, term in terms if inst != "PIN" and inst in insts
                  and term in masters[insts[inst][0]]["outputs"]]
        loads = [inst for inst, term in terms if inst != "PIN" and inst in insts
                 and term not in masters[insts[inst][0]]["outputs"]
                 and term not in masters[insts[inst][0]]["clocks"] and term not in SCAN_PINS]
        for source in driver:
            sinks[source].extend(loads)
            for load in loads:
                drivers[load].append(source)

    # Labels spread one logic level a round, so a cell takes the unit of its nearest registers. Buffers
    # are labelled too, for the logic before them. The reset gating in front of the copies is shared by
    # all four, so a copy votes as the bank.
    resolved = {}
    for name, found in unit.items():
        if found != "buffer":
            resolved[name] = "bank" if found.startswith("copy") else found
    pending = logic | {name for name, found in unit.items() if found == "buffer"}
    for neighbours in (sinks, drivers):
        while True:
            found = {}
            for name in pending:
                votes = Counter(resolved[other] for other in neighbours[name] if other in resolved)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            if not found:
                break
            resolved.update(found)
            pending -= found.keys()
    for name in logic:
        unit[name] = resolved.get(name, "unknown")
    return unit, resolved, sinks


# MEASUREMENTS

def centre(design, masters, name):
    master, x, y, orient = design["insts"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def ranks(values):
    order = sorted(range(len(values)), key=lambda index: values[index])
    result = [0.0] * len(values)
    position = 0
    while position < len(order):
        end = position
        while end + 1 < len(order) and values[order[end + 1]] == values[order[position]]:
            end += 1
        for index in order[position:end + 1]:
            result[index] = (position + end) / 2.0
        position = end + 1
    return result


def spearman(first, second):
    first, second = ranks(first), ranks(second)
    count = len(first)
    mean_first, mean_second = sum(first) / count, sum(second) / count
    covariance = sum((a - mean_first) * (b - mean_second) for a, b in zip(first, second))
    spread_first = sum((a - mean_first) ** 2 for a in first) ** 0.5
    spread_second = sum((b - mean_second) ** 2 for b in second) ** 0.5
    return covariance / (spread_first * spread_second)


def mean_point(points):
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def symbol_pins(design, symbol):
    names = [f"ffe_sample[{8 * symbol + bit}]" for bit in range(8)]
    names += [f"ffe_estimate[{10 * symbol + bit}]" for bit in range(10)]
    missing = [name for name in names if name not in design["pins"]]
    if missing:
        raise Unparsed(f"no pin {missing[0]} in the DEF")
    return mean_point([design["pins"][name] for name in names])


def broadcast(design, masters, unit, resolved, sinks, copy):
    # Follows each copy register through its buffers to the first logic that reads it.
    registers = [name for name, found in unit.items() if found == copy and unit_of_name(name) == copy]
    distances = []
    reached = Counter()
    buffers = set()
    wire = 0.0
    for register in registers:
        start = centre(design, masters, register)
        frontier = [register]
        seen = set()
        while frontier:
            name = frontier.pop()
            points = [centre(design, masters, other) for other in [name] + sinks[name]]
            wire += max(x for x, _ in points) - min(x for x, _ in points)
            wire += max(y for _, y in points) - min(y for _, y in points)
            for load in sinks[name]:
                if load in seen:
                    continue
                seen.add(load)
                if unit.get(load) == "buffer":
                    buffers.add(load)
                    frontier.append(load)
                    continue
                x, y = centre(design, masters, load)
                distances.append(abs(x - start[0]) + abs(y - start[1]))
                reached[resolved.get(load, "unknown")] += 1
    return registers, distances, reached, buffers, wire


def read_setup_slacks(path, count):
    # The sign-off's timing facts: one tab-separated line per endpoint, 'slack max setup ...'.
    endpoints = []
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[:3] == ["slack", "max", "setup"]:
            if len(fields) < 7:
                raise Unparsed(f"{path}: slack line '{line}'")
            endpoints.append((float(fields[4]) * 1000.0, fields[5], fields[6]))
    if not endpoints:
        raise Unparsed(f"{path}: no setup slack lines")
    return sorted(endpoints)[:count]


def instance_of_pin(design, pin_name):
    if pin_name in design["pins"]:
        return None
    instance = pin_name.rsplit("/", 1)[0]
    if instance not in design["insts"]:
        raise Unparsed(f"timing point {pin_name} is in no DEF instance")
    return instance


def measure(design, masters, unit, resolved, sinks, slack_path, out):
    lines = []
    say = lines.append
    groups = defaultdict(list)
    for name, found in unit.items():
        groups[found].append(name)

    say("units")
    say(f"{'unit':<36} {'cells':>6} {'area um2':>9} {'x um':>7} {'y um':>7}")
    for found in sorted(groups, key=unit_order):
        names = groups[found]
        area = sum(masters[design["insts"][name][0]]["size"][0] * masters[design["insts"][name][0]]["size"][1]
                   for name in names)
        x, y = mean_point([centre(design, masters, name) for name in names])
        say(f"{title_of(found):<36} {len(names):>6} {area:>9.1f} {x:>7.1f} {y:>7.1f}")

    say("")
    say("symbol paths against their west pins (centroids of all cells of the path)")
    say(f"{'path':>4} {'pin y':>7} {'cells x':>8} {'cells y':>8} {'regs y':>7} {'rank 3 x':>9} {'rank 4 x':>9} "
        f"{'rank 5 x':>9} {'rank 6 x':>9}")
    pin_y, path_y, register_y, stage_x = [], [], [], defaultdict(list)
    stages = {"rank 3": "partials[", "rank 4": "sum_soft[", "rank 5": "transit_soft[", "rank 6": "soft_value["}
    for symbol in range(PATHS):
        names = groups.get(f"path{symbol}")
        if not names:
            raise Unparsed(f"no cell of symbol path {symbol}")
        x, y = mean_point([centre(design, masters, name) for name in names])
        pin_y.append(symbol_pins(design, symbol)[1])
        path_y.append(y)
        register_y.append(mean_point([centre(design, masters, name) for name in names
                                      if unit_of_name(name) == f"path{symbol}"])[1])
        row = []
        for stage, register in stages.items():
            members = [name for name in names if f"u_symbol_path.{register}" in name]
            if not members:
                raise Unparsed(f"no {register} register in symbol path {symbol}")
            stage_x[stage].append(mean_point([centre(design, masters, name) for name in members])[0])
            row.append(stage_x[stage][-1])
        say(f"{symbol:>4} {pin_y[-1]:>7.1f} {x:>8.1f} {y:>8.1f} {register_y[-1]:>7.1f} "
            + " ".join(f"{value:>9.1f}" for value in row))
    say(f"rank correlation with pin y: path centroid y {spearman(pin_y, path_y):.3f}, "
        f"path registers y {spearman(pin_y, register_y):.3f}")
    say("mean x of the path registers by rank: " + ", ".join(
        f"{stage} {sum(values) / len(values):.1f}" for stage, values in stage_x.items()))
    input_y = []
    for symbol in range(PATHS):
        members = [f"u_level_slicer.in_sample[{8 * symbol + bit}]" for bit in range(8)]
        found = [name for name in groups["slicer"] if name.split("$")[0] in members]
        if not found:
            raise Unparsed(f"no input register of symbol {symbol}")
        input_y.append(mean_point([centre(design, masters, name) for name in found])[1])
    say(f"rank correlation of input sample registers y with pin y: {spearman(pin_y, input_y):.3f}")

    for prefix in ("in_sample[", "regions[", "region_estimate[", "region_history["):
        members = [name for name in groups["slicer"] if name.startswith(f"u_level_slicer.{prefix}")]
        if not members:
            raise Unparsed(f"no {prefix} register in the level slicer")
        x, y = mean_point([centre(design, masters, name) for name in members])
        say(f"level slicer {prefix[:-1]} registers at {x:.1f}, {y:.1f}")

    say("")
    say("wire length by unit of driver and load (half perimeter of each net, shared evenly among its loads)")
    flows = Counter()
    for terms in design["nets"].values():
        points, driver, loads = [], None, []
        for inst, term in terms:
            if inst == "PIN":
                points.append(design["pins"][term])
                continue
            master = masters[design["insts"][inst][0]]
            if term in master["clocks"]:
                points = []
                break
            points.append(centre(design, masters, inst))
            if term in master["outputs"]:
                driver = inst
            elif term not in SCAN_PINS:
                loads.append(inst)
        if len(points) < 2 or not driver or not loads:
            continue
        xs, ys = [x for x, _ in points], [y for _, y in points]
        length = max(xs) - min(xs) + max(ys) - min(ys)
        source = family(resolved.get(driver) or unit.get(driver, "unknown"))
        for load in loads:
            flows[(source, family(resolved.get(load) or unit.get(load, "unknown")))] += length / len(loads)
    total = sum(flows.values())
    say(f"{'from':<36} {'to':<36} {'um':>9} {'share':>6}")
    for (source, target), length in flows.most_common(14):
        say(f"{source:<36} {target:<36} {length:>9.0f} {100 * length / total:>5.1f}%")
    say(f"{'all signal nets':<73} {total:>9.0f}")

    say("")
    say("product broadcast (copy registers to the first logic that reads them, through buffers)")
    say(f"{'copy':<26} {'registers x, y':>15} {'fed paths y':>12} {'loads':>6} {'mean um':>8} {'max um':>7} "
        f"{'buffers':>8} {'wire um':>8}  loads outside the copy's paths")
    for copy in ("copy_south", "copy_middle", "copy_north", "copy_engine"):
        registers, distances, reached, buffers, wire = broadcast(design, masters, unit, resolved, sinks, copy)
        if not distances:
            raise Unparsed(f"{copy} reaches no logic")
        x, y = mean_point([centre(design, masters, name) for name in registers])
        fed = COPIES.get(copy)
        fed_y = sum(path_y[index] for index in fed) / len(fed) if fed else float("nan")
        expected = {f"path{index}" for index in fed} if fed else {"engine"}
        outside = {found: number for found, number in reached.items() if found not in expected}
        say(f"{title_of(copy):<26} {x:>7.1f},{y:>7.1f} {fed_y:>12.1f} {len(distances):>6} "
            f"{sum(distances) / len(distances):>8.1f} {max(distances):>7.1f} {len(buffers):>8} {wire:>8.0f}  "
            + (", ".join(f"{title_of(found)} {number}" for found, number in sorted(outside.items())) or "none"))
    product = [name for name in groups["bank"] if name.startswith("u_coef_bank.product_registers")]
    x, y = mean_point([centre(design, masters, name) for name in product])
    say(f"product registers of the bank at {x:.1f}, {y:.1f}")

    macros = [name for name in groups["snapshot"] if masters[design["insts"][name][0]]["class"] == "BLOCK"]
    row_registers = [name for name in groups["engine"] if name.startswith("u_lms_engine.row_symbols")]
    if macros and row_registers:
        macro_x, macro_y = mean_point([centre(design, masters, name) for name in macros])
        row_x, row_y = mean_point([centre(design, masters, name) for name in row_registers])
        engine_x, engine_y = mean_point([centre(design, masters, name) for name in groups["engine"]])
        say(f"macros at {macro_x:.1f}, {macro_y:.1f}; engine row registers at {row_x:.1f}, {row_y:.1f}; "
            f"engine cells at {engine_x:.1f}, {engine_y:.1f}")

    marks = []
    if slack_path:
        say("")
        say(f"worst setup endpoints ({Path(slack_path).parent.parent.name} mode, {Path(slack_path).parent.name})")
        say(f"{'#':>2} {'slack ps':>8} {'endpoint':<58} {'unit':<28} {'x um':>6} {'y um':>6}  start unit, x, y")
        for number, (slack, endpoint, startpoint) in enumerate(read_setup_slacks(slack_path, MARKED_ENDPOINTS), 1):
            end_instance = instance_of_pin(design, endpoint)
            start_instance = instance_of_pin(design, startpoint)
            where = centre(design, masters, end_instance) if end_instance else design["pins"][endpoint]
            end_unit = title_of(unit[end_instance]) if end_instance else "port"
            if start_instance:
                start = centre(design, masters, start_instance)
                start_text = f"{title_of(unit[start_instance])}, {start[0]:.1f}, {start[1]:.1f}"
            else:
                start_text = f"port {startpoint}"
            say(f"{number:>2} {slack:>8.1f} {endpoint:<58} {end_unit:<28} {where[0]:>6.1f} {where[1]:>6.1f}  "
                f"{start_text}")
            marks.append((number, where))

    unknown = len(groups.get("unknown", []))
    say("")
    say(f"cells not assigned to a unit: {unknown}")
    Path(out).write_text("\n".join(lines) + "\n")
    return marks


# PICTURE

def draw(design, masters, unit, marks, plan, png, spares):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    legend_scale = (die_x2 - die_x1) / PICTURE_WIDTH
    legend_top = die_y1 - 4 * legend_scale
    order = ["buffer", "unknown", "top", "configuration", "snapshot", "engine", "slicer"]
    order += [f"path{index}" for index in range(PATHS)]
    order += ["bank", "copy_engine", "copy_south", "copy_middle", "copy_north", "spare"]
    layers = {found: layout.layer(number + 1, 0) for number, found in enumerate(order)}
    outline_layer = layout.layer(100, 0)
    mark_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)
    macro_layer = layout.layer(103, 0)
    tag_layer = layout.layer(104, 0)
    island_layer = layout.layer(105, 0)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def label(x, y, text):
        shape = db.DText(text, db.DTrans(x, y))
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(shape)

    box(outline_layer, die_x1, die_y1, die_x2, die_y2)
    if plan:
        x1, y1, x2, y2 = plan["keepout"]
        box(outline_layer, x1, y1, x2, y2)
    for name, found in unit.items():
        master, x, y, orient = design["insts"][name]
        width, height = masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if masters[master]["class"] == "BLOCK":
            box(macro_layer, x, y, x + width, y + height)
        else:
            box(layers[found], x, y, x + width, y + height)

    # west pins of each symbol in its path's colour
    for symbol in range(PATHS):
        for name in [f"ffe_sample[{8 * symbol + bit}]" for bit in range(8)] + \
                    [f"ffe_estimate[{10 * symbol + bit}]" for bit in range(10)]:
            x, y = design["pins"][name]
            box(layers[f"path{symbol}"], x, y - 0.06, x + 0.9, y + 0.06)

    # Numbers sit on white tags beside their marks, moved up where tags would overlap.
    size = 1.0
    tag_width, tag_height = 3.6, 2.6
    tags = []
    for number, (x, y) in marks:
        box(mark_layer, x - size, y - size, x + size, y + size)
        tag_x = x + size + 0.3 if x + size + 0.3 + tag_width < die_x2 else x - size - 0.3 - tag_width
        tag_y = y - tag_height / 2
        while any(abs(tag_x - other_x) < tag_width and abs(tag_y - other_y) < tag_height for other_x, other_y in tags):
            tag_y += tag_height
        tags.append((tag_x, tag_y))
        box(tag_layer, tag_x, tag_y, tag_x + tag_width, tag_y + tag_height)
        label(tag_x + 0.4, tag_y + tag_height / 2, str(number))

    # Each spare island is framed and named on a white tag above its frame.
    islands = defaultdict(list)
    if spares:
        for name, found in unit.items():
            if found == "spare":
                master, x, y, orient = design["insts"][name]
                width, height = masters[master]["size"]
                islands[name.split("_")[1]].append((x, y, x + width, y + height))
    for island, boxes in sorted(islands.items()):
        x1, y1 = min(item[0] for item in boxes) - 1.0, min(item[1] for item in boxes) - 1.0
        x2, y2 = max(item[2] for item in boxes) + 1.0, max(item[3] for item in boxes) + 1.0
        box(island_layer, x1, y1, x2, y2)
        box(tag_layer, x1, y2 + 0.3, x1 + 5.6, y2 + 0.3 + 2.6)
        label(x1 + 0.4, y2 + 0.3 + 1.3, island)

    # LEGEND
    step = 14 * legend_scale
    patch = 9 * legend_scale
    gap = 4 * legend_scale
    ramp = 150 * legend_scale
    x = die_x1
    y = legend_top
    for symbol in range(PATHS):
        box(layers[f"path{symbol}"], x + ramp * symbol / PATHS, y - patch, x + ramp * (symbol + 1) / PATHS, y)
    label(x + ramp + gap, y - patch / 2, "symbol paths 0 to 24")
    x = die_x1 + (die_x2 - die_x1) / 2
    if marks:
        box(mark_layer, x, y - patch, x + patch, y)
        label(x + patch + gap, y - patch / 2, "worst setup endpoints at SS, numbered")
    entries = ["slicer", "bank", "copy_south", "copy_middle", "copy_north", "copy_engine",
               "engine", "snapshot", "configuration", "top", "buffer"]
    columns = 3
    for index, found in enumerate(entries):
        column, row = index % columns, index // columns
        x = die_x1 + column * (die_x2 - die_x1) / columns
        y = legend_top - (row + 1) * step
        box(layers[found], x, y - patch, x + patch, y)
        label(x + patch + gap, y - patch / 2, title_of(found))
    if islands:
        column, row = len(entries) % columns, len(entries) // columns
        x = die_x1 + column * (die_x2 - die_x1) / columns
        y = legend_top - (row + 1) * step
        box(island_layer, x, y - patch, x + patch, y)
        label(x + patch + gap, y - patch / 2, f"{len(islands)} spare islands")
        entries = entries + ["spare"]
    legend_height = ((len(entries) + columns - 1) // columns + 1) * step + gap

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(6 * legend_scale))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame, pattern=0, width=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for found in order:
        show(layers[found], colour_of(found), colour_of(found))
    show(macro_layer, 0x909090, 0x000000, 0, 1)
    show(outline_layer, 0xFFFFFF, 0x000000, 1, 1)
    show(mark_layer, 0xFFFFFF, 0x000000, 0, 2)
    show(tag_layer, 0xFFFFFF, 0x000000, 0, 1)
    show(island_layer, 0xFFFFFF, 0x000000, 1, 2)
    show(text_layer, 0x000000, 0x000000)

    margin = 2.0
    view.zoom_box(db.DBox(die_x1 - margin, legend_top - legend_height, die_x2 + margin, die_y2 + margin))
    height = int(PICTURE_WIDTH * (die_y2 + margin - legend_top + legend_height) / (die_x2 - die_x1 + 2 * margin))
    view.save_image(str(png), PICTURE_WIDTH, height)


def main():
    parser = argparse.ArgumentParser(description="Draws the placement by unit and measures it against the floorplan.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--plan", help="plan.json of the floorplan, for the keep-out")
    parser.add_argument("--setup-slacks", help="the sign-off's timing facts of one mode and corner (sta.tsv)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--png")
    parser.add_argument("--spares", action="store_true", help="frame and name the spare islands in the picture")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = read_def(args.def_path)
        unit, resolved, sinks = classify(design, masters)
        marks = measure(design, masters, unit, resolved, sinks, args.setup_slacks, args.report)
        if args.png:
            plan = json.loads(Path(args.plan).read_text()) if args.plan else None
            draw(design, masters, unit, marks, plan, args.png, args.spares)
    except (Unparsed, OSError, KeyError, ValueError) as error:
        print(f"placement units: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
