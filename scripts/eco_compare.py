#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_windows import WindowGrid

PHYSICAL_KINDS = (("DECAP", "decap"), ("FILLER", "fill"), ("TAPCELL", "tap"))
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_OPTIONS = {"SHAPE", "MASK", "STYLE"}
UNIT_VOTE_FANOUT = 32
LISTED_SINKS = 20


class Unreadable(Exception):
    pass


# LEF

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        name = None
        in_pin = False
        for line in lines:
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name = words[1]
                masters[name] = {"class": "", "size": None}
                in_pin = False
            elif name is None:
                continue
            elif words[:1] in (["PIN"], ["OBS"]):
                in_pin = True
            elif words[:1] == ["CLASS"] and not in_pin:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and not in_pin:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words == ["END", name]:
                name = None
    if not masters:
        raise Unreadable("the LEF files hold no MACRO")
    return masters


def read_technology(paths):
    # Routing and cut layers in their LEF order, and the layers of each LEF via.
    layers = {}
    vias = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        layer = None
        via = None
        for line in lines:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2 and via is None:
                layer = words[1]
            elif layer and words[:1] == ["TYPE"] and len(words) >= 2:
                if words[1] in ("ROUTING", "CUT"):
                    layers[layer] = words[1]
                layer = None
            elif words[:1] == ["VIA"] and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif via and words[:1] == ["LAYER"] and len(words) >= 2:
                vias[via].add(words[1].rstrip(";"))
            elif via and words == ["END", via]:
                via = None
    if not any(kind == "CUT" for kind in layers.values()):
        raise Unreadable("the LEF files define no cut layer")
    return layers, vias


def physical_kind(master, masters):
    for prefix, kind in PHYSICAL_KINDS:
        if master.startswith(prefix):
            return kind
    found = masters.get(master, {}).get("class", "")
    if found.endswith("WELLTAP"):
        return "tap"
    if found.endswith("SPACER"):
        return "fill"
    return "logic"


# DEF

def unescape(name):
    return name.replace("\\", "")


def section(text, keyword, path):
    start = re.search(rf"^{keyword} (\d+) ;", text, re.M)
    if not start:
        return 0, ""
    end = re.search(rf"^END {keyword}\s*$", text[start.end():], re.M)
    if not end:
        raise Unreadable(f"{path}: {keyword} has no END line (truncated?)")
    return int(start.group(1)), text[start.end():start.end() + end.start()]


def statements(body):
    # Every statement of a section starts with '-' at the head of a line and ends with ';'.
    for piece in re.split(r";\s*(?=\n\s*-\s|\s*$)", body):
        piece = piece.strip()
        if piece:
            yield piece


class Layout:
    def __init__(self, path):
        self.path = path
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
        if not re.search(r"^END DESIGN\s*$", text, re.M):
            raise Unreadable(f"{path}: no END DESIGN line (truncated?)")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise Unreadable(f"{path}: no UNITS or DIEAREA line")
        self.scale = int(units.group(1))
        self.die = tuple(int(value) / self.scale for value in die.groups())
        self.vias = self.read_vias(text)
        self.cells = self.read_components(text)
        self.nets = self.read_nets(text, "NETS")
        self.special = self.read_nets(text, "SPECIALNETS")

    def read_vias(self, text):
        _count, body = section(text, "VIAS", self.path)
        vias = {}
        for statement in statements(body):
            words = statement.split()
            if words[0] != "-" or len(words) < 2:
                raise Unreadable(f"{self.path}: via '{statement[:80]}'")
            listed = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
            found = set(listed.groups()) if listed else set()
            found |= set(re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement))
            if not found:
                raise Unreadable(f"{self.path}: via {words[1]} names no layer")
            vias[words[1]] = found
        return vias

    def read_components(self, text):
        count, body = section(text, "COMPONENTS", self.path)
        place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
        cells = {}
        for statement in statements(body):
            words = statement.split()
            if words[0] != "-" or len(words) < 3:
                raise Unreadable(f"{self.path}: component '{statement[:80]}'")
            match = place.search(statement)
            if match:
                _status, x, y, orient = match.groups()
                cells[unescape(words[1])] = (words[2], int(x), int(y), orient)
            else:
                cells[unescape(words[1])] = (words[2], None, None, None)
        if len(cells) != count:
            raise Unreadable(f"{self.path}: COMPONENTS states {count}, {len(cells)} read")
        return cells

    def read_nets(self, text, keyword):
        count, body = section(text, keyword, self.path)
        nets = {}
        for statement in statements(body):
            if not statement.startswith("-"):
                raise Unreadable(f"{self.path}: {keyword} statement '{statement[:80]}'")
            head, _, rest = statement.partition("+")
            words = head.split()
            if len(words) < 2:
                raise Unreadable(f"{self.path}: {keyword} statement '{statement[:80]}'")
            pins = frozenset((unescape(inst), unescape(pin))
                             for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            use = re.search(r"\+\s+USE\s+(\w+)", statement)
            rule = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", statement)
            nets[unescape(words[1])] = {
                "pins": pins,
                "use": use.group(1) if use else "SIGNAL",
                "rule": rule.group(1) if rule else "",
                "wiring": wiring_text("+" + rest if rest else ""),
            }
        if len(nets) != count:
            raise Unreadable(f"{self.path}: {keyword} states {count}, {len(nets)} read")
        return nets


def wiring_text(options):
    # The text of the ROUTED, FIXED, COVER and NOSHIELD parts, up to the next option of the net.
    words = options.split()
    kept = []
    inside = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            following = words[index + 1]
            if following in WIRING_KEYWORDS:
                inside = True
            elif following not in ROUTE_OPTIONS:
                inside = False
        if inside:
            kept.append(word)
        index += 1
    return " ".join(kept)


def primitives(text):
    # Wires, vias and patches of one net, each in absolute coordinates and direction-free, so that two
    # writes of the same wiring in another order compare equal.
    shapes = Counter()
    words = text.split()
    index = 0
    layer = ""
    extra = ""
    last = None
    last_extension = ""
    while index < len(words):
        word = words[index]
        if word == "+" and words[index + 1] in ROUTE_OPTIONS:
            extra += f" {words[index + 1]} {words[index + 2]}"
            index += 3
            continue
        if word == "+":
            index += 1
            continue
        if word == "NEW" or word in WIRING_KEYWORDS:
            layer = words[index + 1]
            extra = ""
            last = None
            last_extension = ""
            index += 2
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) < 2:
                raise Unreadable(f"point '{' '.join(values)}'")
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            point = (x, y)
            extension = f" extension {values[2]}" if len(values) > 2 else ""
            if last is not None and point != last:
                low, high = sorted((last, point))
                shapes[("wire", layer + extra + last_extension + extension, low, high)] += 1
            last = point
            last_extension = extension
            index = close + 1
            continue
        if word == "RECT":
            close = words.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:close])
            base = last or (0, 0)
            shapes[("patch", layer + extra, (base[0] + dx1, base[1] + dy1), (base[0] + dx2, base[1] + dy2))] += 1
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            last = (int(words[index + 2]), int(words[index + 3]))
            index = close + 1
            continue
        if word in ("TAPER", "TAPERRULE", "MASK", "STYLE"):
            extra += f" {word}" if word == "TAPER" else f" {word} {words[index + 1]}"
            index += 1 if word == "TAPER" else 2
            continue
        if re.fullmatch(r"-?\d+", word) and last is None:
            extra += f" width {word}"
            index += 1
            continue
        if last is None:
            raise Unreadable(f"via {word} before any point")
        shapes[("via", word, last, last)] += 1
        index += 1
    return shapes


class Layers:
    # The layer of each wiring shape: metal for wires and patches, the cut layer for vias.
    def __init__(self, technology, layouts):
        self.kinds, lef_vias = technology
        self.vias = dict(lef_vias)
        for layout in layouts:
            self.vias.update(layout.vias)
        self.order = list(self.kinds)

    def of_shape(self, key):
        kind, name = key[0], key[1]
        if kind != "via":
            layer = name.split()[0]
            if layer not in self.kinds:
                raise Unreadable(f"wire on layer {layer}, which the technology LEF does not define")
            return layer
        cuts = [layer for layer in self.vias.get(name, ()) if self.kinds.get(layer) == "CUT"]
        if len(cuts) != 1:
            raise Unreadable(f"via {name} has {len(cuts)} known cut layers")
        return cuts[0]

    def sort(self, names):
        return sorted(names, key=lambda name: self.order.index(name) if name in self.order else len(self.order))


def wire_length(shapes, scale):
    total = 0
    for (kind, _layer, low, high), count in shapes.items():
        if kind == "wire":
            total += count * (abs(high[0] - low[0]) + abs(high[1] - low[1]))
    return total / scale


# UNITS

def read_unit_map(path):
    rules = []
    if not path:
        return rules
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2:
            raise Unreadable(f"{path}:{number}: expected 'PATTERN UNIT', found '{line}'")
        rules.append((words[0], words[1]))
    return rules


class Units:
    def __init__(self, prefix, rules):
        self.prefix = re.compile(prefix) if prefix else None
        self.rules = rules
        self.source = {}

    def of_name(self, name):
        for pattern, unit in self.rules:
            if fnmatch.fnmatchcase(name, pattern):
                return unit, "map"
        stem = self.prefix.sub("", name, count=1) if self.prefix else name
        parts = re.split(r"[./]", stem, maxsplit=1)
        if len(parts) == 2 and parts[0]:
            return re.sub(r"\[\d+\]$", "", parts[0]), "name"
        return None, None

    def resolve(self, layout, names):
        # Names without a unit vote by their neighbours on nets of modest fanout, a round at a time, so
        # that a chain of new gates takes the unit of the registers at its ends.
        neighbours = defaultdict(set)
        for net in layout.nets.values():
            insts = {inst for inst, _pin in net["pins"] if inst != "PIN"}
            if len(insts) > UNIT_VOTE_FANOUT:
                continue
            for inst in insts & names:
                neighbours[inst] |= insts - {inst}
        found = {}
        for name in names:
            unit, source = self.of_name(name)
            if unit:
                found[name] = unit
                self.source[name] = source
        pending = set(names) - set(found)
        known = {}
        for other in set().union(*neighbours.values()) if neighbours else set():
            unit, _ = self.of_name(other)
            if unit:
                known[other] = unit
        while pending:
            decided = {}
            for name in pending:
                votes = Counter(known.get(other) or found.get(other) for other in neighbours[name])
                votes.pop(None, None)
                if votes:
                    decided[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
            if not decided:
                break
            for name, unit in decided.items():
                found[name] = unit
                self.source[name] = "connections"
            pending -= decided.keys()
        for name in pending:
            found[name] = "nle"
            self.source[name] = "none"
        return found


# CELLS

def cell_box(layout, masters, name):
    master, x, y, orient = layout.cells[name]
    if x is None:
        return None
    if not masters.get(master, {}).get("size"):
        raise Unreadable(f"{layout.path}: master {master} of {name} has no SIZE in the LEF files")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / layout.scale, y / layout.scale
    return (left, bottom, left + width, bottom + height)


def describe_cell(layout, name):
    master, x, y, orient = layout.cells[name]
    if x is None:
        return f"{master} unplaced"
    return f"{master} ({x / layout.scale:.3f} {y / layout.scale:.3f}) {orient}"


def union(boxes):
    boxes = [box for box in boxes if box]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def compare_cells(before, after, masters, units):
    changes = []
    names_before, names_after = set(before.cells), set(after.cells)
    for name in sorted(names_after - names_before):
        changes.append(("added", name, after, [cell_box(after, masters, name)]))
    for name in sorted(names_before - names_after):
        changes.append(("removed", name, before, [cell_box(before, masters, name)]))
    for name in sorted(names_before & names_after):
        old, new = before.cells[name], after.cells[name]
        boxes = [cell_box(before, masters, name), cell_box(after, masters, name)]
        if old[0] != new[0]:
            changes.append(("resized", name, after, boxes))
        if old[1:] != new[1:]:
            changes.append(("moved", name, after, boxes))

    logic_added = {name for change, name, layout, _ in changes
                   if change == "added" and physical_kind(layout.cells[name][0], masters) == "logic"}
    logic_removed = {name for change, name, layout, _ in changes
                     if change == "removed" and physical_kind(layout.cells[name][0], masters) == "logic"}
    unit_of = units.resolve(after, logic_added)
    unit_of.update(units.resolve(before, logic_removed))

    rows = []
    for change, name, layout, boxes in changes:
        kind = physical_kind(layout.cells[name][0], masters)
        if kind == "logic":
            unit = unit_of.get(name) or units.of_name(name)[0] or "nle"
        else:
            unit = kind
        rows.append({
            "item": "cell", "change": change, "name": name, "unit": unit, "kind": kind,
            "before": describe_cell(before, name) if name in before.cells else "",
            "after": describe_cell(after, name) if name in after.cells else "",
            "difference": "", "boxes": [box for box in boxes if box],
        })
    return rows


# PINS

def pin_nets(layout):
    nets = {}
    for name, net in layout.nets.items():
        for inst, pin in net["pins"]:
            if inst != "PIN":
                nets[(inst, pin)] = name
    return nets


def compare_pins(before, after, masters):
    # Cells that keep their place and master but whose pins change their nets: used spares, and the
    # cells whose inputs or outputs a patch moves.
    old, new = pin_nets(before), pin_nets(after)
    changed = defaultdict(list)
    for inst, pin in sorted(set(old) | set(new)):
        if inst in before.cells and inst in after.cells and old.get((inst, pin)) != new.get((inst, pin)):
            changed[inst].append((pin, old.get((inst, pin), "-"), new.get((inst, pin), "-")))
    rows = []
    for name, pins in sorted(changed.items()):
        rows.append({
            "item": "cell", "change": "rewired", "name": name, "unit": "",
            "kind": physical_kind(after.cells[name][0], masters),
            "before": " ".join(f"{pin}:{net}" for pin, net, _ in pins),
            "after": " ".join(f"{pin}:{net}" for pin, _, net in pins),
            "difference": "", "boxes": [cell_box(after, masters, name)],
        })
    return rows


# NETS

def net_boxes(shapes, scale):
    boxes = []
    for _kind, _layer, low, high in shapes:
        boxes.append((low[0] / scale, low[1] / scale, high[0] / scale, high[1] / scale))
    return boxes


def compare_nets(before, after, special, layers):
    rows = []
    tally = Counter()
    by_layer = {"added": Counter(), "removed": Counter()}
    old_nets = before.special if special else before.nets
    new_nets = after.special if special else after.nets
    scale = after.scale
    if before.scale != after.scale:
        raise Unreadable("the two layouts have different DEF units")
    for name in sorted(set(old_nets) | set(new_nets)):
        old, new = old_nets.get(name), new_nets.get(name)
        kind = ("special " if special else "") + (new or old)["use"].lower()
        if old and new and old["wiring"] == new["wiring"] and old["rule"] == new["rule"]:
            tally["identical"] += 1
            if old["pins"] != new["pins"]:
                tally["pins changed, wiring identical"] += 1
                rows.append(net_row("pins", name, kind, old, new, scale, Counter()))
            continue
        try:
            old_shapes = primitives(old["wiring"]) if old else Counter()
            new_shapes = primitives(new["wiring"]) if new else Counter()
        except (ValueError, IndexError, Unreadable) as error:
            raise Unreadable(f"wiring of net {name}: {error or 'cut short'}")
        if old is None:
            change = "new"
            changed = new_shapes
        elif new is None:
            change = "removed"
            changed = old_shapes
        elif old_shapes == new_shapes and old["rule"] == new["rule"]:
            tally["identical"] += 1
            tally["identical, written in another order"] += 1
            rows.append(net_row("reordered", name, kind, old, new, scale, Counter()))
            if old["pins"] != new["pins"]:
                tally["pins changed, wiring identical"] += 1
            continue
        else:
            change = "rerouted" if new_shapes or not old_shapes else "unrouted"
            changed = (old_shapes - new_shapes) + (new_shapes - old_shapes)
        tally[change] += 1
        row = net_row(change, name, kind, old, new, scale, changed)
        added, removed = new_shapes - old_shapes, old_shapes - new_shapes
        for side, shapes in (("added", added), ("removed", removed)):
            for key, count in shapes.items():
                by_layer[side][layers.of_shape(key)] += count
        row["layers"] = " ".join(layers.sort({layers.of_shape(key) for key in new_shapes}))
        row["layers changed"] = " ".join(layers.sort({layers.of_shape(key) for key in added + removed}))
        row["length"] = (wire_length(old_shapes, scale) if old else None,
                         wire_length(new_shapes, scale) if new else None)
        row["before"] = "" if old is None else f"{row['length'][0]:.3f}"
        row["after"] = "" if new is None else f"{row['length'][1]:.3f}"
        if old and new:
            row["difference"] = f"{row['length'][1] - row['length'][0]:+.3f}"
        rows.append(row)
    return rows, tally, by_layer


def net_row(change, name, kind, old, new, scale, changed):
    pins = ""
    if old and new and old["pins"] != new["pins"]:
        pins = f"+{len(new['pins'] - old['pins'])}/-{len(old['pins'] - new['pins'])} pins"
    return {"item": "net", "change": change, "name": name, "unit": "", "kind": kind, "pins": pins,
            "before": "", "after": "", "difference": "", "boxes": net_boxes(changed, scale)}


# CLOCK ARRIVALS

def read_arrivals(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    header = lines[0].split("\t") if lines else []
    for column in ("pin", "clocks", "corner", "arrival_max_rise_ps", "arrival_min_rise_ps"):
        if column not in header:
            raise Unreadable(f"{path}: no column {column} in the first line")
    arrivals = {}
    corners = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
        entry = dict(zip(header, fields))
        try:
            arrivals[unescape(entry["pin"])] = (entry["clocks"], float(entry["arrival_max_rise_ps"]),
                                                float(entry["arrival_min_rise_ps"]))
        except ValueError:
            raise Unreadable(f"{path}:{number}: arrival is no number")
        corners.add(entry["corner"])
    if not arrivals:
        raise Unreadable(f"{path}: no clock sinks")
    if len(corners) != 1:
        raise Unreadable(f"{path}: corners {sorted(corners)}, one expected")
    return arrivals, corners.pop()


def compare_arrivals(before_path, after_path):
    before, corner_before = read_arrivals(before_path)
    after, corner_after = read_arrivals(after_path)
    if corner_before != corner_after:
        raise Unreadable(f"arrivals at corner {corner_before} against {corner_after}")
    rows = []
    for pin in sorted(set(before) | set(after)):
        old, new = before.get(pin), after.get(pin)
        change = "new" if old is None else "removed" if new is None else "same"
        row = {"item": "sink", "change": change, "name": pin, "unit": "", "kind": (new or old)[0],
               "before": "" if old is None else f"{old[1]:.2f}", "after": "" if new is None else f"{new[1]:.2f}",
               "difference": "", "boxes": []}
        if old and new:
            shift = new[1] - old[1]
            row["difference"] = f"{shift:+.2f}"
            row["shift"] = shift
            row["shift_min"] = new[2] - old[2]
            if abs(shift) >= 0.005 or abs(row["shift_min"]) >= 0.005:
                row["change"] = "shifted"
        rows.append(row)
    return rows, (corner_before, corner_after)


# REPORT

def table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip()]
    for row in rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def write_report(path, args, before, after, cells, rewired, nets, tally, by_layer, layers, special_tally, sinks,
                 corners, touched, grid):
    out = []
    out.append("ECO comparison")
    out.append(f"start   {args.before}: {len(before.cells)} cells, {len(before.nets)} nets")
    out.append(f"result  {args.after}: {len(after.cells)} cells, {len(after.nets)} nets")
    out.append("")

    out.append("LOGIC CELLS BY UNIT")
    changes = ("added", "removed", "resized", "moved")
    counts = defaultdict(Counter)
    for row in cells:
        if row["kind"] == "logic":
            counts[row["unit"]][row["change"]] += 1
    rows = [[unit] + [counts[unit][change] for change in changes] for unit in sorted(counts)]
    rows.append(["total"] + [sum(counts[unit][change] for unit in counts) for change in changes])
    out += table(["unit"] + list(changes), rows)
    out.append("")

    out.append("PHYSICAL CELLS")
    physical = defaultdict(Counter)
    for row in cells:
        if row["kind"] != "logic":
            physical[row["kind"]][row["change"]] += 1
    rows = [[kind] + [physical[kind][change] for change in changes] for kind in ("fill", "decap", "tap")]
    out += table(["kind"] + list(changes), rows)
    out.append("")

    if rewired:
        out.append("CELLS REWIRED (same master and place, pins on other nets)")
        out += table(["cell", "master", "start pins", "result pins"],
                     [[row["name"], after.cells[row["name"]][0], row["before"], row["after"]] for row in rewired])
        out.append("")

    listed = [row for row in cells if row["kind"] == "logic"]
    if listed:
        out.append("LOGIC CELLS CHANGED")
        out += table(["change", "unit", "cell", "start", "result", "from"],
                     [[row["change"], row["unit"], row["name"], row["before"] or "-", row["after"] or "-",
                       args.units_source.get(row["name"]) or ("name" if row["unit"] != "nle" else "none")]
                      for row in listed])
        out.append("")

    out.append("NETS")
    rerouted = [row for row in nets if row["change"] in ("rerouted", "unrouted")]
    summary = [["identical", tally["identical"]], ["rerouted", tally["rerouted"]],
               ["wiring removed, net kept", tally["unrouted"]], ["new", tally["new"]],
               ["removed", tally["removed"]],
               ["identical, of these written in another order", tally["identical, written in another order"]],
               ["identical, of these with other pins", tally["pins changed, wiring identical"]]]
    out += table(["wiring", "nets"], summary)
    old_length = sum(row["length"][0] for row in rerouted)
    new_length = sum(row["length"][1] for row in rerouted)
    out.append(f"wire length of the rerouted nets: {old_length:.1f} um before, {new_length:.1f} um after "
               f"({new_length - old_length:+.1f} um)")
    added_length = sum(row["length"][1] for row in nets if row["change"] == "new")
    removed_length = sum(row["length"][0] for row in nets if row["change"] == "removed")
    out.append(f"wire length of new nets {added_length:.1f} um, of removed nets {removed_length:.1f} um")
    special_changed = [row for row in special_tally[0] if row["change"] not in ("pins", "reordered")]
    out.append(f"supply nets: {special_tally[1]['identical']} identical, {len(special_changed)} changed"
               + (" (" + ", ".join(row["name"] for row in special_changed) + ")" if special_changed else ""))
    out.append("")

    changed = [row for row in nets if row["change"] in ("rerouted", "unrouted", "new", "removed")]
    if changed:
        out.append("NETS CHANGED")
        out += table(["change", "net", "use", "start um", "result um", "difference", "pins", "layers", "layers changed"],
                     [[row["change"], row["name"], row["kind"], row["before"] or "-", row["after"] or "-",
                       row["difference"] or "-", row["pins"] or "-", row.get("layers") or "-",
                       row.get("layers changed") or "-"] for row in changed])
        out.append("")

    special_by_layer = special_tally[2]
    out.append("SHAPES BY LAYER (wire segments and patches on metal, vias on their cut layer)")
    rows = []
    for layer in layers.order:
        counts = [by_layer["added"][layer], by_layer["removed"][layer],
                  special_by_layer["added"][layer], special_by_layer["removed"][layer]]
        rows.append([layer] + counts)
    out += table(["layer", "signal added", "signal removed", "supply added", "supply removed"], rows)
    changed_layers = [row[0] for row in rows if any(row[1:])]
    out.append(f"layers changed: {' '.join(changed_layers) or 'none'}")
    out.append(f"layers unchanged: {' '.join(row[0] for row in rows if not any(row[1:])) or 'none'}")
    out.append("")
    reordered = [row for row in nets if row["change"] == "reordered"]
    if reordered:
        out.append(f"NETS WITH THE SAME WIRING IN ANOTHER ORDER (not byte-identical), at most {LISTED_SINKS}")
        out += [f"  {row['name']}" + (f" {row['pins']}" if row["pins"] else "") for row in reordered[:LISTED_SINKS]]
        out.append("")
    pins_only = [row for row in nets if row["change"] == "pins"]
    if pins_only:
        out.append("NETS WITH OTHER PINS AND THE SAME WIRING")
        out += [f"  {row['name']} {row['pins']}" for row in pins_only]
        out.append("")

    if sinks is not None:
        out.append(f"CLOCK SINKS (latest rise arrival in ps, corner {corners[0]})")
        tally_sinks = Counter(row["change"] for row in sinks)
        out += table(["sinks", "count"], [[change, tally_sinks[change]] for change in ("same", "shifted", "new", "removed")])
        compared = [row for row in sinks if "shift" in row]
        if compared:
            worst = max(compared, key=lambda row: abs(row["shift"]))
            worst_min = max(compared, key=lambda row: abs(row["shift_min"]))
            out.append(f"largest change of the latest arrival {worst['shift']:+.2f} ps at {worst['name']}, "
                       f"of the earliest {worst_min['shift_min']:+.2f} ps at {worst_min['name']}")
        shifted = [row for row in sinks if row["change"] == "shifted"]
        if shifted:
            out.append("")
            out.append(f"largest changes, at most {LISTED_SINKS}")
            ranked = sorted(shifted, key=lambda row: -abs(row["shift"]))[:LISTED_SINKS]
            out += table(["sink pin", "clocks", "start", "result", "difference", "earliest difference"],
                         [[row["name"], row["kind"], row["before"], row["after"], row["difference"],
                           f"{row['shift_min']:+.2f}"] for row in ranked])
        new_sinks = [row for row in sinks if row["change"] == "new"]
        if new_sinks:
            out.append("")
            out.append("new sinks")
            out += table(["sink pin", "clocks", "result"], [[row["name"], row["kind"], row["after"]] for row in new_sinks])
        gone = [row for row in sinks if row["change"] == "removed"]
        if gone:
            out.append("")
            out.append("removed sinks")
            out += [f"  {row['name']}" for row in gone]
        out.append("")

    out.append(f"WINDOWS TOUCHED ({len(touched)} of {grid.count}, {grid.size:g} um squares)")
    for window in sorted(touched, key=grid.order):
        reasons = touched[window]
        out.append(f"  {window:<10} " + ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())))
    Path(path).write_text("\n".join(out) + "\n")


def write_csv(path, rows, grid):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["item", "change", "name", "unit", "kind", "before", "after", "difference",
                         "x1", "y1", "x2", "y2", "windows", "layers"])
        for row in rows:
            box = union(row.get("boxes") or [])
            if row["item"] == "window":
                windows = [row["name"]]
            else:
                windows = sorted(grid.windows_of_boxes(row.get("boxes") or []), key=grid.order)
            writer.writerow([row["item"], row["change"], row["name"], row["unit"], row["kind"], row["before"],
                             row["after"], row["difference"]]
                            + ([f"{value:.3f}" for value in box] if box else ["", "", "", ""])
                            + [" ".join(windows), row.get("layers", "")])


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO layout with its start layout.")
    parser.add_argument("--before", required=True, help="start layout (DEF)")
    parser.add_argument("--after", required=True, help="ECO layout (DEF)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--report", required=True, help="plain-text report to write")
    parser.add_argument("--csv", required=True, help="one row per changed cell, net, sink and window")
    parser.add_argument("--prefix", default="", help="regular expression stripped from new cell names")
    parser.add_argument("--unit-map", help="file of 'PATTERN UNIT' lines, glob patterns on cell names")
    parser.add_argument("--arrivals-before", help="clock sink arrivals of the start layout (TSV)")
    parser.add_argument("--arrivals-after", help="clock sink arrivals of the ECO layout (TSV)")
    parser.add_argument("--window", type=float, default=10.0, help="DRC window size in um")
    args = parser.parse_args()
    if bool(args.arrivals_before) != bool(args.arrivals_after):
        parser.error("--arrivals-before and --arrivals-after go together")

    try:
        masters = read_lefs(args.lef)
        units = Units(args.prefix, read_unit_map(args.unit_map))
        before = Layout(args.before)
        after = Layout(args.after)
        if before.die != after.die:
            print(f"eco_compare: die differs: {before.die} against {after.die}")
        grid = WindowGrid(after.die, args.window)
        cells = compare_cells(before, after, masters, units)
        args.units_source = units.source
        layers = Layers(read_technology(args.lef), (before, after))
        nets, tally, by_layer = compare_nets(before, after, False, layers)
        special = compare_nets(before, after, True, layers)
        rewired = compare_pins(before, after, masters)
        sinks, corners = (compare_arrivals(args.arrivals_before, args.arrivals_after)
                          if args.arrivals_before else (None, None))
    except Unreadable as error:
        print(f"eco_compare: unreadable input: {error}", file=sys.stderr)
        return 2

    touched = defaultdict(Counter)
    for row in cells + nets + special[0]:
        if row["change"] in ("pins", "reordered"):
            continue
        if row["item"] == "cell":
            reason = f"{row['kind']} {row['change']}"
        else:
            reason = f"{'supply' if row['kind'].startswith('special') else 'net'} {row['change']}"
        for window in grid.windows_of_boxes(row["boxes"]):
            touched[window][reason] += 1
    window_rows = [{"item": "window", "change": "touched", "name": window, "unit": "", "kind": "",
                    "before": "", "after": "", "difference": "", "boxes": [grid.box(window)]}
                   for window in sorted(touched, key=grid.order)]

    write_report(args.report, args, before, after, cells, rewired, nets, tally, by_layer, layers, special, sinks,
                 corners, touched, grid)
    write_csv(args.csv, cells + rewired + nets + special[0] + (sinks or []) + window_rows, grid)
    logic = Counter(row["change"] for row in cells if row["kind"] == "logic")
    print(f"eco_compare: logic cells {logic['added']} added, {logic['removed']} removed, {logic['resized']} resized, "
          f"{logic['moved']} moved; nets {tally['rerouted'] + tally['unrouted']} rerouted, {tally['new']} new, "
          f"{tally['removed']} removed; {len(rewired)} cells rewired; "
          f"layers changed {' '.join(layers.sort(set(by_layer['added']) | set(by_layer['removed']))) or 'none'}; "
          f"{len(touched)} windows touched")
    return 0


if __name__ == "__main__":
    sys.exit(main())
