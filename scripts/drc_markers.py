#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_windows import layout_digest, parse_run_argument, read_drc_check
from eco_windows import Unreadable, WindowGrid, read_die

STOCK_NOTE = re.compile(r"(\d+) markers lie in (\d+) rules? that stock blocks break too")
DECK_ITEM = re.compile(r"ran (\d+) rules")
BIN = 1000                  # index bin, DEF units
TOUCH = 1                   # a marker reaches this far past its box, DEF units
EXAMPLES = 3
CLASSES = ["cell", "router", "grid", "pins", "macro", "none"]
CLASS_TITLES = {
    "cell": "stock cell layout",
    "router": "router wiring",
    "grid": "power grid (own script)",
    "pins": "block pins (own script)",
    "macro": "macro abstract",
    "none": "not attributed",
}
CSV_COLUMNS = ["rule", "judged", "class", "touches", "objects", "x1", "y1", "x2", "y2", "window", "seeds"]


# GEOMETRY

def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def intersection(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def subtract(piece, cover):
    if not (piece[0] < cover[2] and cover[0] < piece[2] and piece[1] < cover[3] and cover[1] < piece[3]):
        return [piece]
    left, bottom, right, top = piece
    parts = []
    if left < cover[0]:
        parts.append((left, bottom, cover[0], top))
    if cover[2] < right:
        parts.append((cover[2], bottom, right, top))
    middle_left, middle_right = max(left, cover[0]), min(right, cover[2])
    if bottom < cover[1]:
        parts.append((middle_left, bottom, middle_right, cover[1]))
    if cover[3] < top:
        parts.append((middle_left, cover[3], middle_right, top))
    return parts


def covered(region, covers):
    pieces = [region]
    for cover in covers:
        pieces = [part for piece in pieces for part in subtract(piece, cover)]
        if not pieces:
            return True
    return False


def place_box(box, origin, size, orientation):
    # DEF places the turned cell's bounding box at its point, so each orientation maps the box
    # (0, 0, width, height) onto itself before the shift. Rows and macros here use no quarter turns.
    x1, y1, x2, y2 = box
    width, height = size
    if orientation == "N":
        corners = (x1, y1, x2, y2)
    elif orientation == "S":
        corners = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        corners = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        corners = (x1, height - y2, x2, height - y1)
    else:
        raise Unreadable(f"orientation '{orientation}' is not read")
    return (corners[0] + origin[0], corners[1] + origin[1], corners[2] + origin[0], corners[3] + origin[1])


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s;"#]+')
NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}


def lef_tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    return [token for token in LEF_TOKEN.findall(text) if not token.startswith("#")]


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def read_lef(path, tech, masters, scale):
    tokens = lef_tokens(path)
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word in NAMED_BLOCKS and index + 1 < len(tokens):
            name = tokens[index + 1]
            end = index + 2
            while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
                end += 1
            if end + 1 >= len(tokens):
                raise Unreadable(f"{path}: {word} {name} has no END")
            body = tokens[index + 2:end]
            if word == "LAYER":
                tech["layers"][name] = layer_rules(body)
            elif word == "VIA":
                tech["vias"][name] = via_shapes(path, name, body, scale)
            elif word == "MACRO":
                masters[name] = macro_shapes(path, name, body, scale)
            index = end + 2
        elif word in KEYWORD_BLOCKS:
            start = index
            while index + 1 < len(tokens) and not (tokens[index] == "END" and tokens[index + 1] == word):
                index += 1
            if index + 1 >= len(tokens):
                raise Unreadable(f"{path}: {word} at token {start} has no END")
            index += 2
        elif word == "END":
            index += 2
        else:
            while index < len(tokens) and tokens[index] != ";":
                index += 1
            index += 1


def layer_rules(body):
    rules = {"statements": list(statements(body))}
    for statement in rules["statements"]:
        if statement[0] in ("TYPE", "DIRECTION") and len(statement) > 1:
            rules[statement[0].lower()] = statement[1]
        elif statement[0] == "WIDTH" and len(statement) > 1:
            rules["width"] = float(statement[1])
    return rules


def read_rect(path, owner, words, scale):
    if words[:1] == ["MASK"]:
        words = words[2:]
    try:
        x1, y1, x2, y2 = (round(float(value) * scale) for value in words)
    except ValueError:
        raise Unreadable(f"{path}: {owner}: RECT {' '.join(words)}")
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def via_shapes(path, name, body, scale):
    if body[:1] and body[0].upper() == "DEFAULT":
        body = body[1:]
    shapes = []
    layer = None
    for statement in statements(body):
        if statement[0] == "LAYER":
            layer = statement[1]
        elif statement[0] == "RECT":
            shapes.append((layer, read_rect(path, f"VIA {name}", statement[1:], scale)))
        elif statement[0] in ("POLYGON", "VIARULE"):
            raise Unreadable(f"{path}: VIA {name}: {statement[0]} is not read")
    return shapes


def macro_shapes(path, name, body, scale):
    # Pins and obstructions alike: everything the cell's own layout holds on the routing layers.
    master = {"class": "", "size": None, "origin": (0, 0), "shapes": defaultdict(list)}
    pin = None
    layer = None
    statement = []
    index = 0
    while index < len(body):
        token = body[index]
        if not statement and token == "PIN":
            pin = body[index + 1]
            index += 2
            continue
        if not statement and token in ("PORT", "OBS"):
            layer = None
            index += 1
            continue
        if not statement and token == "END":
            if pin is not None and body[index + 1:index + 2] == [pin]:
                pin = None
                index += 2
            else:
                index += 1
            continue
        if token != ";":
            statement.append(token)
            index += 1
            continue
        index += 1
        keyword = statement[0]
        if keyword == "CLASS":
            master["class"] = " ".join(statement[1:])
        elif keyword == "SIZE":
            master["size"] = (round(float(statement[1]) * scale), round(float(statement[3]) * scale))
        elif keyword == "ORIGIN":
            master["origin"] = (round(float(statement[1]) * scale), round(float(statement[2]) * scale))
        elif keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            master["shapes"][layer].append(read_rect(path, f"MACRO {name}", statement[1:], scale))
        elif keyword in ("POLYGON", "PATH", "VIA"):
            raise Unreadable(f"{path}: MACRO {name}: {keyword} in its geometry is not read")
        statement = []
    if master["size"] is None:
        raise Unreadable(f"{path}: MACRO {name} has no SIZE")
    return master


# DEF

def def_statements(handle, first):
    # Statements of one section, up to its END line; each ends with a semicolon.
    current = []
    for number, line in handle:
        words = line.split()
        if not words:
            continue
        if not current and words[0] == "END":
            return
        current.extend(words)
        if words[-1] == ";":
            yield number, current
            current = []
    raise Unreadable(f"section from line {first} has no END")


def read_point(words, index, last, path, number):
    # '( x y [extension] )' with '*' for a repeated coordinate
    try:
        if words[index] != "(":
            raise ValueError
        end = words.index(")", index, index + 5)
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{number}: no point at '{' '.join(words[index:index + 4])}'")
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise Unreadable(f"{path}:{number}: point '{' '.join(words[index:end + 1])}'")
    try:
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
    except ValueError:
        raise Unreadable(f"{path}:{number}: point '{' '.join(words[index:end + 1])}'")
    return (x, y), extension, end + 1


def read_offsets(words, index, path, number):
    # 'RECT ( dx1 dy1 dx2 dy2 )' of a routed net, about its path's last point
    try:
        if words[index] != "(" or words[index + 5] != ")":
            raise ValueError
        return tuple(int(value) for value in words[index + 1:index + 5])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}:{number}: RECT '{' '.join(words[index:index + 6])}'")


def segment_box(start, end, half_width, start_extension, end_extension):
    (x1, y1), (x2, y2) = start, end
    if y1 == y2:
        low, high = (start_extension, end_extension) if x1 <= x2 else (end_extension, start_extension)
        return (min(x1, x2) - low, y1 - half_width, max(x1, x2) + high, y1 + half_width)
    if x1 == x2:
        low, high = (start_extension, end_extension) if y1 <= y2 else (end_extension, start_extension)
        return (x1 - half_width, min(y1, y2) - low, x1 + half_width, max(y1, y2) + high)
    raise Unreadable(f"diagonal wire from {start} to {end}")


class Layout:
    def __init__(self, tech, masters, wanted_layers, marker_bins, path):
        self.tech = tech
        self.masters = masters
        self.wanted = wanted_layers
        self.marker_bins = marker_bins
        self.path = path
        self.vias = dict(tech["vias"])
        self.rule_widths = {}
        self.shapes = []
        self.index = defaultdict(list)
        self.cells = []
        self.cell_index = defaultdict(list)
        self.counts = Counter()

    def bins(self, box):
        for bx in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for by in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                if (bx, by) in self.marker_bins:
                    yield (bx, by)

    def add_shape(self, layer, box, kind, owner):
        self.counts[kind] += 1
        if layer not in self.wanted:
            return
        places = list(self.bins(box))
        if places:
            self.shapes.append((layer, box, kind, owner))
            for place in places:
                self.index[layer, place].append(len(self.shapes) - 1)

    def add_via(self, name, point, kind, owner, number):
        shapes = self.vias.get(name)
        if shapes is None:
            raise Unreadable(f"{self.path}:{number}: via '{name}' is neither in the technology LEF nor in VIAS")
        for layer, (x1, y1, x2, y2) in shapes:
            self.add_shape(layer, (x1 + point[0], y1 + point[1], x2 + point[0], y2 + point[1]), kind, owner)

    def default_half_width(self, layer, rule, number):
        width = self.rule_widths.get((rule, layer)) if rule else None
        if width is None:
            width = self.tech["layers"].get(layer, {}).get("width")
            if width is None:
                raise Unreadable(f"{self.path}:{number}: layer '{layer}' has no width in the technology LEF")
            width = round(width * self.scale)
        return width / 2

    # SECTIONS

    def read(self):
        try:
            handle = open(self.path)
        except OSError as error:
            raise Unreadable(f"{self.path}: {error.strerror}")
        with handle:
            lines = enumerate(handle, 1)
            self.scale = None
            for number, line in lines:
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.scale = int(words[3])
                    continue
                section = {"VIAS": self.read_via, "NONDEFAULTRULES": self.read_rule,
                           "COMPONENTS": self.read_component, "PINS": self.read_pin,
                           "SPECIALNETS": self.read_special_net, "NETS": self.read_net}.get(words[0])
                if section is None:
                    continue
                if self.scale is None:
                    raise Unreadable(f"{self.path}:{number}: {words[0]} before UNITS")
                for statement_number, statement in def_statements(lines, number):
                    section(statement, statement_number)
                self.counts[f"section {words[0]}"] += 1
        for section in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
            if not self.counts[f"section {section}"]:
                raise Unreadable(f"{self.path}: no {section} section")

    def read_via(self, words, number):
        name = words[1]
        shapes = []
        if "VIARULE" in words:
            options = {}
            index = words.index("VIARULE") + 2
            while index < len(words) and words[index] != ";":
                if words[index] != "+":
                    raise Unreadable(f"{self.path}:{number}: via {name}: '{words[index]}'")
                key = words[index + 1]
                size = {"CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                        "ORIGIN": 2, "OFFSET": 4}.get(key)
                if size is None:
                    raise Unreadable(f"{self.path}:{number}: via {name}: '+ {key}' is not read")
                options[key] = words[index + 2:index + 2 + size]
                index += 2 + size
            shapes = generated_via(options, name, self.path, number)
        else:
            index = 2
            while index < len(words) and words[index] != ";":
                if words[index:index + 2] == ["+", "RECT"]:
                    layer = words[index + 2]
                    (x1, y1), _, after = read_point(words, index + 3, (0, 0), self.path, number)
                    (x2, y2), _, index = read_point(words, after, (0, 0), self.path, number)
                    shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                else:
                    raise Unreadable(f"{self.path}:{number}: via {name}: '{words[index]}' is not read")
        self.vias[name] = shapes

    def read_rule(self, words, number):
        name = words[1]
        index = 2
        while index < len(words):
            if words[index:index + 2] == ["+", "LAYER"] and words[index + 3] == "WIDTH":
                self.rule_widths[name, words[index + 2]] = int(words[index + 4])
                index += 5
            else:
                index += 1

    def read_component(self, words, number):
        name, master = words[1], words[2]
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                break
        else:
            raise Unreadable(f"{self.path}:{number}: component {name} is not placed")
        if master not in self.masters:
            raise Unreadable(f"{self.path}:{number}: component {name} is a {master}, which no LEF holds")
        index = words.index(keyword)
        point, _, after = read_point(words, index + 1, (0, 0), self.path, number)
        orientation = words[after]
        cell = self.masters[master]
        origin = cell["origin"]

        def place(box):
            return place_box((box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1]),
                             point, cell["size"], orientation)

        footprint = place((-origin[0], -origin[1], cell["size"][0] - origin[0], cell["size"][1] - origin[1]))
        for boxes in cell["shapes"].values():
            for box in boxes:
                footprint = (min(footprint[0], place(box)[0]), min(footprint[1], place(box)[1]),
                             max(footprint[2], place(box)[2]), max(footprint[3], place(box)[3]))
        block = cell["class"].split()[:1] == ["BLOCK"]
        places = list(self.bins(footprint))
        if places:
            self.cells.append((footprint, name, master, place, block))
            for bin_place in places:
                self.cell_index[bin_place].append(len(self.cells) - 1)
        if block:
            for layer, boxes in cell["shapes"].items():
                for box in boxes:
                    self.add_shape(layer, place(box), "macro", name)

    def read_pin(self, words, number):
        name = words[1]
        kind = "grid" if "SPECIAL" in words or "POWER" in words or "GROUND" in words else "pins"
        ports = [{"boxes": [], "point": None, "orientation": "N"}]
        index = 2
        while index < len(words):
            port = ports[-1]
            if words[index:index + 2] == ["+", "PORT"]:
                ports.append({"boxes": [], "point": None, "orientation": "N"})
                index += 2
            elif words[index:index + 2] == ["+", "LAYER"]:
                layer = words[index + 2]
                index += 3
                if words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                low, _, index = read_point(words, index, (0, 0), self.path, number)
                high, _, index = read_point(words, index, (0, 0), self.path, number)
                port["boxes"].append((layer, (min(low[0], high[0]), min(low[1], high[1]),
                                              max(low[0], high[0]), max(low[1], high[1]))))
            elif words[index:index + 2] in (["+", "PLACED"], ["+", "FIXED"], ["+", "COVER"]):
                port["point"], _, index = read_point(words, index + 2, (0, 0), self.path, number)
                port["orientation"] = words[index]
                index += 1
            elif words[index:index + 2] in (["+", "POLYGON"], ["+", "VIA"]):
                raise Unreadable(f"{self.path}:{number}: pin {name}: '{words[index + 1]}' shapes are not read")
            else:
                index += 1
        for port in ports:
            if port["boxes"] and port["point"] is None:
                raise Unreadable(f"{self.path}:{number}: pin {name} has shapes but no place")
            for layer, box in port["boxes"]:
                # Pin shapes turn about the pin's own point.
                x1, y1, x2, y2 = place_box(box, (0, 0), (0, 0), port["orientation"])
                point = port["point"]
                self.add_shape(layer, (x1 + point[0], y1 + point[1], x2 + point[0], y2 + point[1]), kind, name)

    def read_special_net(self, words, number):
        name = words[1]
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index = self.read_special_path(words, index + 2 + (words[index + 1] == "SHIELD"), name, number)
            elif words[index] == "NEW":
                index = self.read_special_path(words, index + 1, name, number)
            elif words[index:index + 2] == ["+", "RECT"]:
                layer = words[index + 2]
                low, _, after = read_point(words, index + 3, (0, 0), self.path, number)
                high, _, index = read_point(words, after, (0, 0), self.path, number)
                self.add_shape(layer, (min(low[0], high[0]), min(low[1], high[1]),
                                       max(low[0], high[0]), max(low[1], high[1])), "grid", name)
            elif words[index:index + 2] == ["+", "POLYGON"]:
                raise Unreadable(f"{self.path}:{number}: special net {name}: polygons are not read")
            else:
                index += 1

    def read_special_path(self, words, index, name, number):
        layer = words[index]
        width = int(words[index + 1])
        index += 2
        last = None
        last_extension = 0
        # A net with several wires starts each with its own '+ ROUTED'.
        while index < len(words) and words[index] not in ("NEW", ";") and not (
                words[index] == "+" and words[index + 1] in ("RECT", "ROUTED", "FIXED", "COVER", "SHIELD")):
            word = words[index]
            if word == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            elif word == "(":
                point, extension, index = read_point(words, index, last or (0, 0), self.path, number)
                extension = extension or 0
                if last is not None:
                    self.add_shape(layer, segment_box(last, point, width / 2, last_extension, extension), "grid", name)
                last, last_extension = point, extension
            elif word == "+" or last is None:
                raise Unreadable(f"{self.path}:{number}: special net {name}: '{word} {words[index + 1]}'")
            else:
                via = word
                index += 1
                if words[index:index + 1] == ["DO"]:
                    columns, rows, step_x, step_y = (int(value) for value in
                                                     (words[index + 1], words[index + 3], words[index + 5], words[index + 6]))
                    index += 7
                else:
                    columns = rows = 1
                    step_x = step_y = 0
                for column in range(columns):
                    for row in range(rows):
                        self.add_via(via, (last[0] + column * step_x, last[1] + row * step_y), "grid", name, number)
        return index

    def read_net(self, words, number):
        name = words[1]
        rule = words[words.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in words else None
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.read_net_path(words, index + 2, name, rule, number)
            elif words[index] == "NEW":
                index = self.read_net_path(words, index + 1, name, rule, number)
            else:
                index += 1

    def read_net_path(self, words, index, name, rule, number):
        layer = words[index]
        index += 1
        taper = False
        while words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            taper = taper or words[index].startswith("TAPER")
            index += 1 if words[index] == "TAPER" else 2
        half_width = self.default_half_width(layer, None if taper else rule, number)
        last = None
        last_extension = half_width
        while index < len(words) and words[index] not in ("NEW", ";", "+"):
            word = words[index]
            if word == "(":
                point, extension, index = read_point(words, index, last or (0, 0), self.path, number)
                extension = half_width if extension is None else extension
                if last is not None:
                    self.add_shape(layer, segment_box(last, point, half_width, last_extension, extension),
                                   "router", name)
                last, last_extension = point, extension
            elif word == "RECT":
                x1, y1, x2, y2 = read_offsets(words, index + 1, self.path, number)
                index += 7
                self.add_shape(layer, (last[0] + min(x1, x2), last[1] + min(y1, y2),
                                       last[0] + max(x1, x2), last[1] + max(y1, y2)), "router", name)
            elif word == "VIRTUAL":
                _, _, index = read_point(words, index + 1, last, self.path, number)
            elif word == "MASK":
                index += 2
            elif last is None:
                raise Unreadable(f"{self.path}:{number}: net {name}: '{word}' before the first point")
            else:
                self.add_via(word, last, "router", name, number)
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    if words[index] != "N":
                        raise Unreadable(f"{self.path}:{number}: net {name}: turned via {word} is not read")
                    index += 1
        return index


def generated_via(options, name, path, number):
    missing = {"CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"} - set(options)
    if missing:
        raise Unreadable(f"{path}:{number}: via {name} has no {', '.join(sorted(missing))}")
    cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
    bottom, cut, top = options["LAYERS"]
    space_x, space_y = (int(value) for value in options["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in options["ENCLOSURE"])
    rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (int(value) for value in options.get("ORIGIN", ["0", "0"]))
    bottom_dx, bottom_dy, top_dx, top_dy = (int(value) for value in options.get("OFFSET", ["0"] * 4))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width / 2, origin_y - height / 2
    shapes = [(cut, (left + column * (cut_x + space_x), low + row * (cut_y + space_y),
                     left + column * (cut_x + space_x) + cut_x, low + row * (cut_y + space_y) + cut_y))
              for row in range(rows) for column in range(columns)]
    shapes.append((bottom, (left - bottom_x + bottom_dx, low - bottom_y + bottom_dy,
                            left + width + bottom_x + bottom_dx, low + height + bottom_y + bottom_dy)))
    shapes.append((top, (left - top_x + top_dx, low - top_y + top_dy,
                         left + width + top_x + top_dx, low + height + top_y + top_dy)))
    return shapes


# MARKERS

def rule_layers(rule, tech):
    # Layer names stand in the rule's name (V5.M6.AUX.2 concerns V5 and M6). Front-end layers such as LIG
    # or GATE are drawn by the cells alone.
    names = {name.upper(): name for name in tech["layers"]}
    found = set()
    for word in rule.split("."):
        if word.upper() in names and tech["layers"][names[word.upper()]].get("type") in ("ROUTING", "CUT"):
            found.add(names[word.upper()])
    return found


def read_violations(path):
    markers = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if len(words) != 5:
                raise ValueError
            box = tuple(float(value) for value in words[1:])
        except ValueError:
            raise Unreadable(f"{path}:{number}: '{line}'")
        markers.append((words[0], box))
    return markers


def read_run(seed, folder, digest):
    drc = read_drc_check(folder, digest)
    markers = read_violations(folder / "drc" / "violations.txt")
    counts = Counter(rule for rule, _ in markers)
    failing = {item["name"][5:] for item in drc.get("items", [])
               if item.get("name", "").startswith("rule/") and item.get("status") == "fail"}
    silent = failing - set(counts)
    if silent:
        raise Unreadable(f"{folder}: the report fails {', '.join(sorted(silent))} with no marker in violations.txt")

    # What the sign-off did not judge must add up to its own note.
    unjudged = {rule: count for rule, count in counts.items() if rule not in failing}
    notes = [STOCK_NOTE.search(note) for note in drc.get("notes", [])]
    notes = [match for match in notes if match]
    if unjudged and len(notes) != 1:
        raise Unreadable(f"{folder}/report.json: no note of the markers that are not judged")
    noted = tuple(int(value) for value in notes[0].groups()) if notes else (0, 0)
    if noted != (sum(unjudged.values()), len(unjudged)):
        raise Unreadable(f"{folder}: violations.txt holds {sum(unjudged.values())} markers in {len(unjudged)} rules "
                         f"that the report does not fail, and the report notes {noted[0]} in {noted[1]}")
    deck = [DECK_ITEM.search(item.get("text", "")) for item in drc.get("items", []) if item.get("name") == "deck"]
    deck_rules = int(deck[0].group(1)) if deck and deck[0] else None
    return {"seed": seed, "folder": folder, "markers": markers, "judged": failing, "unjudged": set(unjudged),
            "deck_rules": deck_rules}


def attribute(marker, layers, layout, scale):
    rule, box = marker
    reach = (box[0] * scale - TOUCH, box[1] * scale - TOUCH, box[2] * scale + TOUCH, box[3] * scale + TOUCH)
    places = list(layout.bins(reach))
    cells = {number for place in places for number in layout.cell_index.get(place, ())}
    cells = [layout.cells[number] for number in sorted(cells) if overlaps(reach, layout.cells[number][0])]

    touched = {}
    for layer in layers:
        for place in places:
            for number in layout.index.get((layer, place), ()):
                shape = layout.shapes[number]
                if number in touched or not overlaps(reach, shape[1]):
                    continue
                # Metal that coincides with a cell's own shapes adds nothing to the layout there (a rail
                # over the cells' rails, a via pad inside a pin), so the marker is not laid on it.
                if shape[2] != "macro":
                    own = [placed(box) for footprint, _, master, placed, block in cells if not block
                           for box in layout.masters[master]["shapes"].get(layer, ())]
                    if covered(intersection(reach, shape[1]), own):
                        continue
                touched[number] = shape
    kinds = {shape[2] for shape in touched.values()}

    middle = ((reach[0] + reach[2]) / 2, (reach[1] + reach[3]) / 2)
    inside = [cell for cell in cells
              if cell[0][0] <= middle[0] <= cell[0][2] and cell[0][1] <= middle[1] <= cell[0][3]]
    for kind in ("router", "grid", "pins"):
        if kind in kinds:
            first = sorted({shape[3] for shape in touched.values() if shape[2] == kind})
            return kind, kinds, first + sorted({shape[3] for shape in touched.values()} - set(first))
    standard = [cell for cell in inside if not cell[4]]
    if standard:
        return "cell", kinds, sorted({f"{cell[1]} ({cell[2]})" for cell in standard})
    if "macro" in kinds or inside:
        return "macro", kinds, sorted({shape[3] for shape in touched.values()} | {cell[1] for cell in inside})
    return "none", kinds, []


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Counts DRC markers by rule and attributes each to the layout "
                                                 "that drew it.")
    parser.add_argument("--runs", nargs="+", required=True, type=parse_run_argument, metavar="SEED:FOLDER",
                        help="sign-off output folder of a run with the drc check, and the seed it was run with")
    parser.add_argument("--def", dest="layout", required=True, help="the layout DEF that the runs checked")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--csv", help="one row per marker")
    args = parser.parse_args()

    try:
        digest = layout_digest(args.layout)
        runs = [read_run(seed, folder, digest) for seed, folder in args.runs]
        grid = WindowGrid(read_die(args.layout), args.window)

        judged = set().union(*(run["judged"] for run in runs))
        unjudged = set().union(*(run["unjudged"] for run in runs))
        if judged & unjudged:
            raise Unreadable(f"rules judged in one run and not in another: {', '.join(sorted(judged & unjudged))}")

        # The same marker is found again by every draw and window cut that holds its place.
        seeds = defaultdict(set)
        for run in runs:
            for rule, box in run["markers"]:
                seeds[rule, tuple(round(value * 10000) for value in box)].add(run["seed"])
        markers = sorted(seeds)

        tech = {"layers": {}, "vias": {}}
        masters = {}
        scale = def_scale(args.layout)
        for path in args.lef:
            read_lef(path, tech, masters, scale)
        if not tech["layers"]:
            raise Unreadable(f"{args.lef[0]}: no LAYER, so it is not the technology LEF")

        layers = {rule: rule_layers(rule, tech) for rule, _ in markers}
        wanted = set().union(*layers.values())
        marker_bins = set()
        for rule, box in markers:
            x1, y1, x2, y2 = (value * scale / 10000 for value in box)
            for bx in range(int((x1 - TOUCH) // BIN), int((x2 + TOUCH) // BIN) + 1):
                for by in range(int((y1 - TOUCH) // BIN), int((y2 + TOUCH) // BIN) + 1):
                    marker_bins.add((bx, by))
        layout = Layout(tech, masters, wanted, marker_bins, args.layout)
        layout.read()
        for kind in ("router", "grid"):
            if not layout.counts[kind]:
                raise Unreadable(f"{args.layout}: no {kind} shapes were read")

        results = []
        for rule, key in markers:
            box = tuple(value / 10000 for value in key)
            kind, kinds, objects = attribute((rule, box), layers[rule], layout, scale)
            results.append((rule, box, kind, kinds, objects, sorted(seeds[rule, key])))
    except Unreadable as error:
        print(f"drc_markers: unreadable input: {error}", file=sys.stderr)
        return 2

    lines = sum(len(run["markers"]) for run in runs)
    print(f"{lines} markers in {len(runs)} runs, {len(markers)} after merging equal rule and box")
    deck_rules = {run["deck_rules"] for run in runs if run["deck_rules"]}
    rules = sorted({rule for rule, _ in markers})
    print(f"{len(rules)} rules have markers: {len(unjudged)} not judged (stock), {len(judged)} judged"
          + (f"; the deck ran {', '.join(str(count) for count in sorted(deck_rules))} rules" if deck_rules else ""))
    print(f"layout: {len(layout.cells)} cells and macros near markers, {layout.counts['router']} routed wire and via "
          f"shapes, {layout.counts['grid']} grid and {layout.counts['pins']} pin shapes")
    print("classes: " + ", ".join(f"{kind} ({title})" for kind, title in CLASS_TITLES.items()))
    print("A marker is router wiring if it touches a routed signal or clock wire or via on its rule's layers, else "
          "grid or pins if it touches a special wire, via or block pin, else the cell or macro that it lies in. "
          "Mixed counts the markers that touch more than one kind.")
    print()

    table = defaultdict(Counter)
    examples = defaultdict(list)
    mixed = Counter()
    for rule, box, kind, kinds, objects, _ in results:
        table[rule][kind] += 1
        if len(kinds) > 1:
            mixed[rule] += 1
        if len(examples[rule, kind]) < EXAMPLES:
            examples[rule, kind].append((box, objects))
    width = max(len(rule) for rule in rules) if rules else 4
    print(f"{'rule':<{width}}  {'judged':<6}  {'markers':>7}  " + "  ".join(f"{kind:>6}" for kind in CLASSES)
          + "    mixed")
    for rule in sorted(rules, key=lambda rule: -sum(table[rule].values())):
        print(f"{rule:<{width}}  {'yes' if rule in judged else 'no':<6}  {sum(table[rule].values()):>7}  "
              + "  ".join(f"{table[rule][kind]:>6}" for kind in CLASSES) + f"  {mixed[rule]:>7}")
    totals = Counter()
    for counts in table.values():
        totals.update(counts)
    print(f"{'all':<{width}}  {'':<6}  {sum(totals.values()):>7}  " + "  ".join(f"{totals[kind]:>6}" for kind in CLASSES)
          + f"  {sum(mixed.values()):>7}")

    print()
    print("examples (box in um, what it touches or lies in)")
    for rule in rules:
        for kind in CLASSES:
            for box, objects in examples.get((rule, kind), []):
                shown = " ".join(objects[:3]) + (f" and {len(objects) - 3} more" if len(objects) > 3 else "")
                print(f"  {rule:<{width}}  {kind:<6}  ({box[0]:.4f} {box[1]:.4f}) ({box[2]:.4f} {box[3]:.4f})  {shown}")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(CSV_COLUMNS)
            for rule, box, kind, kinds, objects, found in results:
                window = grid.window_at((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                writer.writerow([rule, "yes" if rule in judged else "no", kind, " ".join(sorted(kinds)),
                                 " ".join(objects), *(f"{value:.4f}" for value in box), window,
                                 " ".join(str(seed) for seed in found)])
    return 0


def def_scale(path):
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    return int(words[3])
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    break
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    raise Unreadable(f"{path}: no UNITS line ahead of the components")


if __name__ == "__main__":
    sys.exit(main())
