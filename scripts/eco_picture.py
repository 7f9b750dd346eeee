#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_compare import Layout, Unreadable, cell_box, physical_kind, pin_nets, primitives, read_lefs, section

PICTURE_WIDTH = 1400
MARGIN_UM = 2.0
WIRE_PIXELS = 1.5
VIA_PIXELS = 2.5
CSV_COLUMNS = ["item", "change", "name", "unit", "kind", "before", "after", "difference",
               "x1", "y1", "x2", "y2", "windows", "layers"]
CHANGES = {
    "cell": {"added", "removed", "resized", "moved", "rewired"},
    "net": {"rerouted", "unrouted", "new", "removed", "reordered", "pins"},
    "sink": {"same", "shifted", "new", "removed"},
    "window": {"touched"},
}

# COLOURS
LAYERS = [
    # key, title, fill, frame, frame width in pixels
    ("start", "start cells", 0xDDDDDD, 0xDDDDDD, 0),
    ("macro", "macros", 0x9A9A9A, 0x6E6E6E, 1),
    ("fill", "new fill and decap", 0xF3E3A6, 0xF3E3A6, 0),
    ("net", "rerouted and new nets", 0x1A9850, 0x1A9850, 0),
    ("resized", "resized cells", 0x2166AC, 0x2166AC, 2),
    ("removed", "removed cells", 0xFF7F00, 0xFF7F00, 2),
    ("moved", "moved cells, new place", 0x762A83, 0x762A83, 2),
    ("added", "added cells", 0xD7191C, 0xD7191C, 2),
    ("rewired", "cells on other nets, marked", 0xD7191C, 0xD7191C, 2),
]
LEGEND_ORDER = ["added", "resized", "removed", "moved", "rewired", "net", "fill", "start", "macro", "outline"]
MARK_PIXELS = 9


class Mismatch(Exception):
    pass


# INPUTS

def read_comparison(path):
    try:
        with open(path, newline="") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {getattr(error, 'strerror', None) or error}")
    if not text.endswith("\n"):
        raise Unreadable(f"{path}: last line has no end (truncated?)")
    lines = list(csv.reader(text.splitlines()))
    if not lines or lines[0] != CSV_COLUMNS:
        raise Unreadable(f"{path}: first line is not the comparison's header")

    rows = []
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != len(CSV_COLUMNS):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, {len(CSV_COLUMNS)} expected")
        row = dict(zip(CSV_COLUMNS, fields))
        if row["change"] not in CHANGES.get(row["item"], ()):
            raise Unreadable(f"{path}:{number}: item '{row['item']}' with change '{row['change']}'")
        try:
            [float(row[key]) for key in ("x1", "y1", "x2", "y2") if row[key]]
        except ValueError:
            raise Unreadable(f"{path}:{number}: box is no number")
        rows.append(row)

    # Windows are written last, so a file cut at a line end has lost them.
    changed = [row for row in rows if row["item"] in ("cell", "net") and row["change"] not in ("pins", "reordered")]
    if changed and not any(row["item"] == "window" for row in rows):
        raise Unreadable(f"{path}: {len(changed)} changes but no window rows (truncated?)")
    return rows


def keepouts(path, scale):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    _count, body = section(text, "BLOCKAGES", path)
    rectangle = r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    found = [tuple(int(value) / scale for value in match.groups())
             for match in re.finditer(r"-\s+PLACEMENT\b[^;]*?" + rectangle, body)]
    if not found:
        raise Unreadable(f"{path}: no placement blockage, so no keep-out to draw")
    return found


def check_agreement(rows, before, after):
    # A comparison of other layouts, or one cut short, is caught here: its cell changes and its new,
    # removed and rewired nets must be exactly those found from the two DEF files.
    listed = defaultdict(set)
    for row in rows:
        if row["item"] == "cell":
            listed[f"cells {row['change']}"].add(row["name"])
        elif row["item"] == "net" and not row["kind"].startswith("special"):
            group = "rewired" if row["change"] in ("rerouted", "unrouted", "reordered") else row["change"]
            listed[f"nets {group}"].add(row["name"])

    common = set(before.cells) & set(after.cells)
    both = set(before.nets) & set(after.nets)
    old_pins = pin_nets(before)
    new_pins = pin_nets(after)
    found = {
        "cells added": set(after.cells) - set(before.cells),
        "cells removed": set(before.cells) - set(after.cells),
        "cells resized": {name for name in common if before.cells[name][0] != after.cells[name][0]},
        "cells moved": {name for name in common if before.cells[name][1:] != after.cells[name][1:]},
        "cells rewired": {pin[0] for pin, _net in set(old_pins.items()) ^ set(new_pins.items())
                          if pin[0] in before.cells and pin[0] in after.cells},
        "nets new": set(after.nets) - set(before.nets),
        "nets removed": set(before.nets) - set(after.nets),
        "nets rewired": {name for name in both if before.nets[name]["wiring"] != after.nets[name]["wiring"]
                         or before.nets[name]["rule"] != after.nets[name]["rule"]},
    }

    faults = []
    for group, truth in found.items():
        names = listed[group]
        if names != truth:
            faults.append(f"{group}: {len(names)} in the comparison, {len(truth)} in the layouts "
                          f"({len(truth - names)} missing, {len(names - truth)} extra)")
    if faults:
        raise Mismatch("the comparison does not describe these layouts: " + "; ".join(faults))


def collect(rows, before, after, masters):
    shapes = {key: [] for key, *_rest in LAYERS}
    counts = Counter()
    for name, (master, x, _y, _orient) in before.cells.items():
        kind = physical_kind(master, masters)
        if x is None or kind != "logic":
            continue
        key = "macro" if masters[master]["class"].startswith("BLOCK") else "start"
        shapes[key].append(cell_box(before, masters, name))

    # Fill that the refill put back under an old name shows as resized or moved, and is new fill too.
    changed = defaultdict(dict)
    for row in rows:
        if row["item"] != "cell":
            continue
        change, name = row["change"], row["name"]
        physical = row["kind"] != "logic"
        if physical and change == "removed":
            counts["fill removed"] += 1
            continue
        key = "fill" if physical else change
        box = cell_box(before if change == "removed" else after, masters, name)
        if box:
            changed[key][name] = box
    for key, boxes in changed.items():
        shapes[key] += boxes.values()
        counts[key] = len(boxes)

    wires = []
    for row in rows:
        if row["item"] != "net" or row["kind"].startswith("special"):
            continue
        if row["change"] == "unrouted":
            counts["unrouted"] += 1
        if row["change"] not in ("rerouted", "new"):
            continue
        try:
            found = primitives(after.nets[row["name"]]["wiring"])
        except (ValueError, IndexError, Unreadable) as error:
            raise Unreadable(f"{after.path}: wiring of net {row['name']}: {error or 'cut short'}")
        if found:
            counts["net"] += 1
        scale = after.scale
        for kind, _layer, low, high in found:
            wires.append((kind, low[0] / scale, low[1] / scale, high[0] / scale, high[1] / scale))
    return shapes, wires, counts


# PICTURE

def draw(die, blockages, shapes, wires, counts, png, start_name):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    die_x1, die_y1, die_x2, die_y2 = die
    pixel = (die_x2 - die_x1 + 2 * MARGIN_UM) / PICTURE_WIDTH
    layers = {key: layout.layer(number + 1, 0) for number, (key, *_rest) in enumerate(LAYERS)}
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

    def label(x, y, text):
        shape = db.DText(text, db.DTrans(x, y))
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(shape)

    box(outline_layer, die_x1, die_y1, die_x2, die_y2)
    for x1, y1, x2, y2 in blockages:
        box(outline_layer, x1, y1, x2, y2)
    for key, boxes in shapes.items():
        for x1, y1, x2, y2 in boxes:
            if key == "rewired":
                # A cell is a pixel or two wide here, so it is marked by a frame of fixed size on screen.
                mark = MARK_PIXELS * pixel / 2
                x, y = (x1 + x2) / 2, (y1 + y2) / 2
                x1, y1, x2, y2 = min(x1, x - mark), min(y1, y - mark), max(x2, x + mark), max(y2, y + mark)
            box(layers[key], x1, y1, x2, y2)

    # Wires are far below a pixel wide at this scale, so each is drawn at a fixed width on screen.
    half = WIRE_PIXELS * pixel / 2
    via = VIA_PIXELS * pixel / 2
    for kind, x1, y1, x2, y2 in wires:
        grow = half if kind == "wire" else via if kind == "via" else 0
        box(layers["net"], min(x1, x2) - grow, min(y1, y2) - grow, max(x1, x2) + grow, max(y1, y2) + grow)

    # LEGEND
    step = 16 * pixel
    patch = 10 * pixel
    gap = 5 * pixel
    columns = 4
    legend_top = die_y1 - 6 * pixel
    titles = {key: title for key, title, *_rest in LAYERS}
    titles["start"] = f"{start_name} cells"
    titles["outline"] = "die and keep-out"
    entries = [key for key in LEGEND_ORDER if key not in ("moved", "rewired") or counts[key]]
    numbered = {"added", "resized", "removed", "moved", "rewired", "fill", "net"}
    for index, key in enumerate(entries):
        column, row = index % columns, index // columns
        x = die_x1 + column * (die_x2 - die_x1) / columns
        y = legend_top - row * step
        box(layers.get(key, outline_layer), x, y - patch, x + patch, y)
        label(x + patch + gap, y - patch / 2, f"{titles[key]} ({counts[key]})" if key in numbered else titles[key])
    legend_height = ((len(entries) + columns - 1) // columns) * step + 2 * gap

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(7 * pixel))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame, width, pattern=0):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    for key, _title, fill, frame, width in LAYERS:
        show(layers[key], fill, frame, width, 1 if key == "rewired" else 0)
    show(outline_layer, 0xFFFFFF, 0x000000, 1, 1)
    show(text_layer, 0x000000, 0x000000, 0)

    bottom = legend_top - legend_height
    view.zoom_box(db.DBox(die_x1 - MARGIN_UM, bottom, die_x2 + MARGIN_UM, die_y2 + MARGIN_UM))
    height = round((die_y2 + MARGIN_UM - bottom) / pixel)
    view.save_image(str(png), PICTURE_WIDTH, height)
    return height


def main():
    parser = argparse.ArgumentParser(description="Draws the ECO's cells and nets over the start layout.")
    parser.add_argument("--before", required=True, help="start layout (DEF)")
    parser.add_argument("--after", required=True, help="ECO layout (DEF)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--csv", required=True, help="the comparison of the two layouts (eco_compare.py)")
    parser.add_argument("--png", required=True)
    parser.add_argument("--start-name", default="start", help="name of the start layout in the legend")
    args = parser.parse_args()

    try:
        rows = read_comparison(args.csv)
        masters = read_lefs(args.lef)
        before = Layout(args.before)
        after = Layout(args.after)
        if before.die != after.die:
            raise Mismatch(f"die {before.die} of the start layout against {after.die}")
        check_agreement(rows, before, after)
        blockages = keepouts(args.before, before.scale)
        shapes, wires, counts = collect(rows, before, after, masters)
        height = draw(before.die, blockages, shapes, wires, counts, args.png, args.start_name)
    except Unreadable as error:
        print(f"eco_picture: unreadable input: {error}", file=sys.stderr)
        return 2
    except Mismatch as error:
        print(f"eco_picture: {error}", file=sys.stderr)
        return 2
    except RuntimeError as error:
        print(f"eco_picture: no picture: {error}", file=sys.stderr)
        return 1

    print(f"eco_picture: {args.png} {PICTURE_WIDTH} x {height} px; cells {counts['added']} added, "
          f"{counts['resized']} resized, {counts['removed']} removed, {counts['moved']} moved, "
          f"{counts['rewired']} on other nets; "
          f"fill and decap {counts['fill']} added, {counts['fill removed']} removed; nets {counts['net']} drawn, "
          f"{counts['unrouted']} left without wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
