#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import re
import sys
from pathlib import Path

import pin_order

# TARGETS
UTILIZATION = 0.53
ASPECT = 1.6
KEEPOUT = 25.0
SITE = "asap7sc7p5t"
MACRO = "fakeregfile_128x64"
MACROS = 8

# The outline was fixed at RTL freeze and handed over, so later netlists change the utilization and
# not the die. The outline solved from the netlist is still reported beside it.
FROZEN_DIE = (173.502, 108.54)

# SETTINGS
SIGNAL_LAYERS = ("M2", "M7")
CLOCK_LAYERS = ("M4", "M7")
CORE_MARGIN = 1.08
MACRO_HALO = (1.08, 1.08)

PIN_END_MARGIN = 2.0
CLOCK_PIN_STEP = 1.0
GROUP_GAP = 4.0

# M9 straps come in VDD and VSS pairs at the pitch of the macro width, one pair centred on every
# macro. Channels are whole multiples of the macro width, so the pattern stays in step along the row.
M9_WIDTH = 1.0
M9_SPACING = 2.18


def fail(message):
    sys.exit(f"floorplan: {message}")


# LEF AND NETLIST

def read_lefs(paths):
    sites, masters = {}, {}
    for path in paths:
        name, kind = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[name] = {"class": None, "size": None}
            elif words[0] == "CLASS" and kind == "MACRO" and name:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE" and name:
                size = (float(words[1]), float(words[3]))
                if kind == "SITE":
                    sites[name] = size
                else:
                    masters[name]["size"] = size
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name, kind = None, None
    return sites, masters


def read_tracks(path):
    tracks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 10 and words[0] == "make_tracks":
            options = dict(zip(words[2::2], map(float, words[3::2])))
            tracks.setdefault(words[1], options)
    return tracks


def read_clear_corner(path, die):
    # The keep-out row of a released abstract's pin table: the north-east corner that it leaves clear
    # below M8.
    with open(path, newline="") as table:
        rows = [row for row in csv.DictReader(line for line in table if not line.startswith("#"))]
    corners = [row for row in rows if row.get("record") == "keepout"]
    if len(corners) != 1:
        fail(f"{path} gives {len(corners)} keep-out rows, one expected")
    try:
        corner = tuple(float(corners[0][key]) for key in ("x1", "y1", "x2", "y2"))
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: the keep-out row holds no rectangle")
    if corner[2:] != tuple(die):
        fail(f"{path}: the clear corner {corner} does not reach the die's north-east corner {die}")
    return corner


def read_netlist(path, top):
    counts = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    inside = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            inside = re.match(r"module\s+(\w+)", line.strip()).group(1) == top
            continue
        if words[:1] == ["endmodule"]:
            inside = False
            continue
        match = instance.match(line) if inside else None
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] += 1
    if not counts:
        fail(f"no instances of module {top} in {path}")
    return counts


# GEOMETRY

def snap(value, grid, origin=0.0, rounding=round):
    steps = rounding(round((value - origin) / grid, 6))
    return round(origin + steps * grid, 4)


def outline(fixed_area, site, keepout):
    # Solve (die width - 2m) * (die height - 2m) - keep-out in core = fixed area / utilization,
    # with die width = aspect * die height.
    margin = CORE_MARGIN
    need = fixed_area / UTILIZATION + (keepout - margin) ** 2
    a, b, c = ASPECT, -2 * margin * (1 + ASPECT), 4 * margin * margin - need
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    core_height = snap(height - 2 * margin, 2 * site[1])
    core_width = snap(ASPECT * height - 2 * margin, site[0])
    return (round(core_width + 2 * margin, 4), round(core_height + 2 * margin, 4))


def on_track(value, track):
    return snap(value, track["pitch"], track["offset"])


def spread(names, low, high, side, tracks, axis):
    placed = []
    step = (high - low) / max(len(names) - 1, 1)
    for index, name in enumerate(names):
        layer = pin_order.layer(side, index)
        track = {"offset": tracks[layer][f"-{axis}_offset"], "pitch": tracks[layer][f"-{axis}_pitch"]}
        placed.append((name, layer, on_track(low + index * step, track)))
    return placed


def main():
    parser = argparse.ArgumentParser(description="Sizes the floorplan from the scanned netlist and writes its plan.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="nle")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tracks", required=True, help="the kit's make_tracks script")
    parser.add_argument("--pin-order", required=True, help="FFE hand-off file")
    parser.add_argument("--pin-tables", nargs="+", required=True,
                        help="pin tables of the released abstracts whose clear corner this layout keeps")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    sites, masters = read_lefs(args.lef)
    tracks = read_tracks(args.tracks)
    counts = read_netlist(args.netlist, args.top)
    if SITE not in sites:
        fail(f"site {SITE} is in no LEF")
    site = sites[SITE]
    unknown = sorted(name for name in counts if name not in masters or masters[name]["size"] is None)
    if unknown:
        fail(f"masters without a LEF size: {' '.join(unknown[:10])}")

    # AREAS
    cell_area = sum(count * masters[name]["size"][0] * masters[name]["size"][1]
                    for name, count in counts.items() if masters[name]["class"] == "CORE")
    blocks = {name: count for name, count in counts.items() if masters[name]["class"] == "BLOCK"}
    if blocks != {MACRO: MACROS}:
        fail(f"expected {MACROS} {MACRO} and no other block, found {blocks}")
    macro_width, macro_height = masters[MACRO]["size"]
    macro_area = MACROS * macro_width * macro_height
    others = sorted({masters[name]["class"] for name in counts} - {"CORE", "BLOCK"})
    if others:
        fail(f"netlist holds cells of class {others}")

    # OUTLINE AND KEEP-OUT
    solved_width, solved_height = outline(cell_area + macro_area, site, KEEPOUT)
    die_width, die_height = FROZEN_DIE
    core = (CORE_MARGIN, CORE_MARGIN, round(die_width - CORE_MARGIN, 4), round(die_height - CORE_MARGIN, 4))
    keepout = (snap(die_width - KEEPOUT, site[0], CORE_MARGIN, math.floor),
               snap(die_height - KEEPOUT, site[1], CORE_MARGIN, math.floor), die_width, die_height)
    keepout_in_core = (core[2] - keepout[0]) * (core[3] - keepout[1])
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = (cell_area + macro_area) / (core_area - keepout_in_core)

    # CLEAR CORNERS
    # The layout must leave every released abstract's clear corner free below M8, so the router is kept
    # out of each of them, and each must hold the keep-out. A corner inside another adds nothing.
    corners = []
    for path in args.pin_tables:
        corner = read_clear_corner(path, (die_width, die_height))
        if corner[0] > keepout[0] or corner[1] > keepout[1]:
            fail(f"{path}: the clear corner {corner} does not hold the keep-out {keepout}")
        corners.append(corner)
    clear_corners = sorted({corner for corner in corners
                            if not any(other != corner and other[0] <= corner[0] and other[1] <= corner[1]
                                       for other in corners)})

    # MACRO ROW
    # Pairs stand back to back, pins outward, with equal channels west of and between them, each the
    # widest whole number of macro widths that leaves at least one macro width east of the row.
    m4 = {"offset": tracks["M4"]["-y_offset"], "pitch": tracks["M4"]["-y_pitch"]}
    macro_y = snap(core[3] - macro_height, m4["pitch"], 0.0, math.floor)
    free = keepout[0] - core[0] - MACROS * macro_width
    channel = math.floor((free - macro_width) / (MACROS // 2) / macro_width) * macro_width
    if channel < macro_width:
        fail(f"{free:.2f} um beside the macro row leaves no channel of a macro's width")
    slots = []
    for pair in range(MACROS // 2):
        x = round(core[0] + channel * (pair + 1) + 2 * macro_width * pair, 3)
        slots += [(x, macro_y, "R0"), (round(x + macro_width, 3), macro_y, "MY")]
    m9_offset = round((slots[0][0] - core[0] + (macro_width - M9_SPACING) / 2 - M9_WIDTH / 2) % macro_width, 3)

    # PINS
    west = spread(pin_order.west_order(), core[1] + PIN_END_MARGIN, core[3] - PIN_END_MARGIN, "west", tracks, "y")
    east = spread(pin_order.east_order(), core[1] + PIN_END_MARGIN, keepout[1] - PIN_END_MARGIN, "east", tracks, "y")
    try:
        hand_off = pin_order.read_hand_off(args.pin_order)
    except (OSError, ValueError, IndexError) as error:
        fail(str(error))
    if hand_off != pin_order.hand_off_rows():
        fail(f"{args.pin_order} is not the order of flow/pin_order.py; run make pin-order")
    axi, clock_group, scan = pin_order.south_groups()
    centre = die_width / 2
    clock_index = clock_group.index("clk")
    clock_x = [centre + (index - clock_index) * CLOCK_PIN_STEP for index in range(len(clock_group))]
    south = []
    south += spread(axi, core[0] + PIN_END_MARGIN, clock_x[0] - GROUP_GAP, "south", tracks, "x")
    for index, name in enumerate(clock_group):
        south += spread([name], clock_x[index], clock_x[index], "south", tracks, "x")
    south += spread(scan, clock_x[-1] + GROUP_GAP, core[2] - PIN_END_MARGIN, "south", tracks, "x")
    pins = [(name, layer, 0.0, y, "west") for name, layer, y in west]
    pins += [(name, layer, die_width, y, "east") for name, layer, y in east]
    pins += [(name, layer, x, 0.0, "south") for name, layer, x in south]

    plan = {
        "utilization_target": UTILIZATION,
        "aspect_target": ASPECT,
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "utilization": round(utilization, 4),
        "die": [0.0, 0.0, die_width, die_height],
        "core": list(core),
        "keepout": list(keepout),
        "clear_corners": [list(corner) for corner in clear_corners],
        "site": SITE,
        "macro": MACRO,
        "macro_slots": [list(slot) for slot in slots],
        "macro_halo": list(MACRO_HALO),
        "m9_pitch": macro_width,
        "m9_offset": m9_offset,
        "signal_layers": list(SIGNAL_LAYERS),
        "clock_layers": list(CLOCK_LAYERS),
        "pins": [{"name": name, "layer": layer, "x": x, "y": y, "side": side} for name, layer, x, y, side in pins],
    }
    Path(args.json).write_text(json.dumps(plan, indent=1) + "\n")

    lines = [
        f"set die_area {{0 0 {die_width} {die_height}}}",
        f"set core_area {{{' '.join(map(str, core))}}}",
        f"set keepout {{{' '.join(map(str, keepout))}}}",
        f"set clear_corners {{{' '.join('{%s %s %s %s}' % corner for corner in clear_corners)}}}",
        f"set site {SITE}",
        f"set macro_master {MACRO}",
        f"set macro_halo {{{' '.join(map(str, MACRO_HALO))}}}",
        f"set m9_width {M9_WIDTH}",
        f"set m9_spacing {M9_SPACING}",
        f"set m9_pitch {macro_width}",
        f"set m9_offset {m9_offset}",
        f"set macro_slots {{{' '.join('{%s %s %s}' % slot for slot in slots)}}}",
        f"set signal_layers {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}",
        f"set clock_layers {CLOCK_LAYERS[0]}-{CLOCK_LAYERS[1]}",
        "set pin_places {",
    ]
    lines += [f"    {{{{{name}}} {layer} {x} {y}}}" for name, layer, x, y, _ in pins]
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    print(f"floorplan: die {die_width} x {die_height} um (solved from this netlist {solved_width} x {solved_height}), "
          f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
          f"utilization {100 * utilization:.2f}% of the core less the keep-out")


if __name__ == "__main__":
    main()
