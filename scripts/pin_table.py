#!/usr/bin/env python3
import argparse
import csv
import sys
from decimal import Decimal
from pathlib import Path

FIELDS = ["record", "name", "direction", "use", "layer", "x1", "y1", "x2", "y2", "edge", "order"]
# Wires at and above M8 may cross the keep-out; everything below it must stay out.
UPPER_LAYERS = {"M8", "V8", "M9", "V9", "Pad"}
KEEPOUT_NAME = "north-east"


class Unparsed(Exception):
    pass


# LEF
# Only the statements that an abstract of this block holds are read. Any other statement stops the
# script, so that nothing in the abstract goes unchecked.

def tokens(path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#", 1)[0]
        for word in line.replace(";", " ; ").split():
            yield number, word


def statement(stream, first):
    number, word = first
    words = [word]
    for number, word in stream:
        if word == ";":
            return words
        words.append(word)
    raise Unparsed(f"line {number}: '{' '.join(words)[:60]}' has no ';'")


def rectangle(words, number):
    if len(words) != 5:
        raise Unparsed(f"line {number}: RECT with {len(words) - 1} numbers")
    x1, y1, x2, y2 = (Decimal(word) for word in words[1:])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def read_shapes(stream):
    """Reads the LAYER and RECT statements of a PORT or OBS up to its END, as (layer, box) pairs."""
    shapes, layer = [], None
    for number, word in stream:
        if word == "END":
            return shapes
        words = statement(stream, (number, word))
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and layer:
            shapes.append((layer, rectangle(words, number)))
        else:
            raise Unparsed(f"line {number}: '{' '.join(words)[:60]}'")
    raise Unparsed("a PORT or OBS has no END")


def read_pin(stream, name):
    pin = {"direction": "", "use": "", "shapes": []}
    for number, word in stream:
        if word == "END":
            number, closing = next(stream)
            if closing != name:
                raise Unparsed(f"line {number}: END {closing} inside PIN {name}")
            return pin
        if word == "PORT":
            pin["shapes"] += read_shapes(stream)
            continue
        words = statement(stream, (number, word))
        if words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
            pin[words[0].lower()] = words[1]
        else:
            raise Unparsed(f"line {number}: '{' '.join(words)[:60]}' in PIN {name}")
    raise Unparsed(f"PIN {name} has no END")


def read_macro(stream, name):
    macro = {"name": name, "class": "", "origin": None, "size": None, "pins": {}, "obstructions": []}
    for number, word in stream:
        if word == "END":
            number, closing = next(stream)
            if closing != name:
                raise Unparsed(f"line {number}: END {closing} inside MACRO {name}")
            return macro
        if word == "OBS":
            macro["obstructions"] += read_shapes(stream)
            continue
        if word == "PIN":
            number, pin = next(stream)
            if pin in macro["pins"]:
                raise Unparsed(f"line {number}: PIN {pin} given twice")
            macro["pins"][pin] = read_pin(stream, pin)
            continue
        words = statement(stream, (number, word))
        if words[0] == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif words[0] == "FOREIGN":
            continue
        elif words[0] == "ORIGIN" and len(words) == 3:
            macro["origin"] = (Decimal(words[1]), Decimal(words[2]))
        elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (Decimal(words[1]), Decimal(words[3]))
        else:
            raise Unparsed(f"line {number}: '{' '.join(words)[:60]}' in MACRO {name}")
    raise Unparsed(f"MACRO {name} has no END")


def read_abstract(path):
    stream = tokens(path)
    macros = []
    for number, word in stream:
        if word == "UNITS":
            for number, word in stream:
                if word == "END":
                    next(stream)
                    break
                statement(stream, (number, word))
            continue
        if word == "END":
            number, closing = next(stream)
            if closing != "LIBRARY":
                raise Unparsed(f"line {number}: END {closing} outside a MACRO")
            continue
        if word == "MACRO":
            number, name = next(stream)
            macros.append(read_macro(stream, name))
            continue
        words = statement(stream, (number, word))
        if words[0] not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            raise Unparsed(f"line {number}: '{' '.join(words)[:60]}'")
    if len(macros) != 1:
        raise Unparsed(f"{path} holds {len(macros)} macros, not one")
    macro = macros[0]
    if macro["size"] is None:
        raise Unparsed(f"{path}: MACRO {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise Unparsed(f"{path}: MACRO {macro['name']} has no pins")
    return macro


# TABLE

def number(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def keepout(macro):
    """The largest rectangle in the outline's north-east corner that no shape below M8 touches."""
    width, height = macro["size"]
    shapes = [box for layer, box in macro["obstructions"] if layer not in UPPER_LAYERS]
    for pin in macro["pins"].values():
        shapes += [box for layer, box in pin["shapes"] if layer not in UPPER_LAYERS]
    shapes.sort(key=lambda box: box[2], reverse=True)
    best, best_area = None, Decimal(-1)
    bottom, index = Decimal(0), 0
    # Walk the west edge of the corner rectangle from the east edge westward; each shape passed raises
    # its south edge to the shape's north edge.
    candidates = sorted({box[2] for box in shapes if box[2] < width} | {Decimal(0)}, reverse=True)
    for west in candidates:
        while index < len(shapes) and shapes[index][2] > west:
            bottom = max(bottom, shapes[index][3])
            index += 1
        area = (width - west) * (height - bottom)
        if bottom < height and area > best_area:
            best, best_area = (west, bottom, width, height), area
    return best


def edge_of(box, width, height):
    x1, y1, x2, y2 = box
    if x1 <= 0:
        return "west", y1 + y2
    if x2 >= width:
        return "east", y1 + y2
    if y1 <= 0:
        return "south", x1 + x2
    if y2 >= height:
        return "north", x1 + x2
    return "inside", None


def table_rows(macro):
    width, height = macro["size"]
    rows = [{"record": "outline", "name": macro["name"], "use": macro["class"], "x1": "0", "y1": "0",
             "x2": number(width), "y2": number(height)}]
    if macro["origin"] is not None:
        rows.append({"record": "origin", "name": macro["name"], "x1": number(macro["origin"][0]),
                     "y1": number(macro["origin"][1])})
    area = keepout(macro)
    rows.append({"record": "keepout", "name": KEEPOUT_NAME, "layer": "below M8",
                 **({key: number(value) for key, value in zip(("x1", "y1", "x2", "y2"), area)} if area else {})})

    # Order along each edge, counted from its south or west end.
    placed = {}
    for name, pin in macro["pins"].items():
        edges = [edge_of(box, width, height) for layer, box in pin["shapes"]]
        along = [position for edge, position in edges if edge != "inside"]
        placed[name] = (edges[0][0] if along else "inside", min(along) if along else None)
    order = {}
    for edge in ("west", "east", "south", "north"):
        names = sorted((position, name) for name, (side, position) in placed.items() if side == edge)
        order.update({name: index for index, (position, name) in enumerate(names, 1)})

    for name in sorted(macro["pins"]):
        pin = macro["pins"][name]
        for layer, box in sorted(pin["shapes"]):
            rows.append({"record": "pin", "name": name, "direction": pin["direction"], "use": pin["use"],
                         "layer": layer, **{key: number(value) for key, value in zip(("x1", "y1", "x2", "y2"), box)},
                         "edge": placed[name][0], "order": str(order.get(name, ""))})
    return [{field: row.get(field, "") for field in FIELDS} for row in rows]


def main():
    parser = argparse.ArgumentParser(description="Write the outline, keep-out and pins of a LEF abstract as a table.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--release", required=True, help="release whose abstract this is, named in the first line")
    parser.add_argument("--out", required=True, help="CSV table to write")
    args = parser.parse_args()

    try:
        macro = read_abstract(args.lef)
    except (Unparsed, OSError, ArithmeticError) as problem:
        print(f"pin table: can't read {args.lef}: {problem}")
        return 1
    rows = table_rows(macro)
    with open(args.out, "w", newline="") as table:
        table.write(f"# Generated by scripts/pin_table.py from the abstract LEF of release {args.release}; "
                    f"do not edit.\n")
        writer = csv.DictWriter(table, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    pins = sum(1 for row in rows if row["record"] == "pin")
    print(f"pin table: {len(macro['pins'])} pins ({pins} rectangles), outline and keep-out written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
