#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_windows import LEAST_SHARE, Unreadable, WindowGrid, read_die, window_of_cut

WINDOW_NOTE = re.compile(r"the deck ran on (\d+) of the die's (\d+) windows")
CSV_COLUMNS = ["window", "column", "row", "x1", "y1", "x2", "y2", "draws", "seeds"]
PICTURE_WIDTH = 1200


# SIGN-OFF RUNS

def parse_run_argument(text):
    seed, separator, folder = text.partition(":")
    if not separator or not seed.isdigit() or not folder:
        raise argparse.ArgumentTypeError(f"'{text}' is not SEED:FOLDER")
    return int(seed), Path(folder)


def layout_digest(path):
    try:
        return hashlib.sha256(Path(path).read_bytes()).hexdigest()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")


def read_drc_check(folder, digest):
    # A whole sign-off of an ECO also reads the start layout's DEF, so the DEF that the deck's GDS came
    # from is taken as the one in the GDS's folder.
    report = folder / "report.json"
    try:
        content = json.loads(report.read_text())
    except OSError as error:
        raise Unreadable(f"{report}: {error.strerror}")
    except json.JSONDecodeError:
        raise Unreadable(f"{report}: not JSON")
    drc = content.get("checks", {}).get("drc")
    if drc is None:
        raise Unreadable(f"{report}: the drc check did not run")
    if drc.get("status") not in ("pass", "fail"):
        raise Unreadable(f"{report}: drc ended as '{drc.get('status')}', so its deck did not finish")

    inputs = content.get("inputs", {})
    layouts = {path: value for path, value in inputs.items() if path.endswith(".def")}
    streams = [Path(path).parent for path in inputs if path.endswith(".gds")]
    if len(layouts) > 1 and len(streams) == 1:
        layouts = {path: value for path, value in layouts.items() if Path(path).parent == streams[0]}
    if len(layouts) != 1:
        raise Unreadable(f"{report}: cannot tell which DEF the deck checked ({', '.join(layouts) or 'none'})")
    (layout, value), = layouts.items()
    if value != digest:
        raise Unreadable(f"{report}: the run checked another layout ({layout} {value[:12]})")
    return drc


def read_run(seed, folder, grid, digest):
    drc = read_drc_check(folder, digest)
    notes = [WINDOW_NOTE.search(note) for note in drc.get("notes", [])]
    notes = [match for match in notes if match]
    if len(notes) != 1:
        raise Unreadable(f"{folder}/report.json: no note of how many windows the deck ran on")
    drawn, total = (int(value) for value in notes[0].groups())
    if total != grid.count:
        raise Unreadable(f"{folder}: the sign-off cut the die into {total} windows, this grid into {grid.count}")

    cuts = sorted(folder.glob("drc/window*.gds"), key=lambda path: int(re.sub(r"\D", "", path.stem) or 0))
    if len(cuts) != drawn:
        raise Unreadable(f"{folder}/drc: {len(cuts)} window cuts where the report names {drawn}")
    windows = {}
    for cut in cuts:
        log = cut.with_suffix(".log")
        if not log.exists() or "DECK FINISHED" not in log.read_text(errors="replace"):
            raise Unreadable(f"{log}: the deck did not finish on this cut")
        window, share = window_of_cut(cut, grid)
        if window in windows:
            raise Unreadable(f"{cut} and {windows[window]['cut']} both seem to be window {window}")
        windows[window] = {"cut": cut.name, "share": share}
    return {"seed": seed, "folder": folder, "status": drc["status"], "windows": windows}


# PICTURE

def read_macros(def_path, lef_paths):
    sizes = {}
    blocks = set()
    for path in lef_paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                master = words[1]
            elif master and words[:2] == ["CLASS", "BLOCK"]:
                blocks.add(master)
            elif master and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[master] = (float(words[1]), float(words[3]))
    blocks = {master: sizes.get(master) for master in blocks}
    places = []
    scale = 1000.0
    component = re.compile(r"\s*- \S+ (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(def_path) as handle:
        for line in handle:
            units = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = float(units.group(1))
            match = component.match(line)
            if match and blocks.get(match.group(1)):
                width, height = blocks[match.group(1)]
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
                places.append((x, y, x + width, y + height))
            if line.startswith("END COMPONENTS"):
                break
    return places


def draw(grid, counts, most, macros, png):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("windows")
    shades = [layout.layer(number, 0) for number in range(most + 1)]
    macro_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)
    for name, count in counts.items():
        top.shapes(shades[count]).insert(db.DBox(*grid.box(name)))
        left, bottom, right, upper = grid.box(name)
        label = db.DText(str(count), db.DTrans((left + right) / 2, (bottom + upper) / 2))
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)
    for box in macros:
        top.shapes(macro_layer).insert(db.DBox(*box))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(grid.pitch[1] / 3))
    view.set_config("text-font", "2")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame, pattern, width=1):
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # Never-checked windows are red, and the others darken from pale green with their count.
    show(shades[0], 0xE34A33, 0x808080, 0)
    for count in range(1, most + 1):
        level = count / most
        green = (int(229 - 200 * level) << 16) | (int(245 - 120 * level) << 8) | int(224 - 180 * level)
        show(shades[count], green, 0x808080, 0)
    show(macro_layer, 0x000000, 0x000000, 1, 2)
    show(text_layer, 0x000000, 0x000000, 0)

    left, bottom = grid.origin
    right = left + grid.columns * grid.pitch[0]
    upper = bottom + grid.rows * grid.pitch[1]
    margin = grid.pitch[0] / 4
    view.zoom_box(db.DBox(left - margin, bottom - margin, right + margin, upper + margin))
    height = round(PICTURE_WIDTH * (upper - bottom + 2 * margin) / (right - left + 2 * margin))
    view.save_image(str(png), PICTURE_WIDTH, height)


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Which windows of the die the sampled DRC draws checked.")
    parser.add_argument("--runs", nargs="+", required=True, type=parse_run_argument, metavar="SEED:FOLDER",
                        help="sign-off output folder of a run with the drc check, and the seed it was run with")
    parser.add_argument("--def", dest="layout", required=True,
                        help="the layout DEF; a run of any other layout is refused")
    parser.add_argument("--window", type=float, default=10.0, help="window size in um")
    parser.add_argument("--csv", help="one row per window, with the seeds that checked it")
    parser.add_argument("--png", help="picture of the window grid, coloured by how often each was checked")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files, to draw the macros in the picture")
    args = parser.parse_args()

    try:
        grid = WindowGrid(read_die(args.layout), args.window)
        digest = layout_digest(args.layout)
        runs = [read_run(seed, folder, grid, digest) for seed, folder in args.runs]
    except Unreadable as error:
        print(f"drc_windows: unreadable input: {error}", file=sys.stderr)
        return 2

    # The same seed draws the same windows, so a second run of it adds no draw.
    draws = {}
    for run in runs:
        known = draws.get(run["seed"])
        if known and set(known["windows"]) != set(run["windows"]):
            print(f"drc_windows: seed {run['seed']} drew other windows in {known['folder']} and {run['folder']}",
                  file=sys.stderr)
            return 2
        draws.setdefault(run["seed"], run)

    print(f"die {grid.columns} x {grid.rows} = {grid.count} windows of {grid.pitch[0]:.3f} x {grid.pitch[1]:.3f} um, "
          f"named xCOLUMNyROW from the south-west corner")
    print()
    print(f"{'seed':>4}  {'drc':<4}  {'drawn':>5}  {'new':>4}  {'checked':>7}  folder")
    seeds = {name: [] for name in (grid.name(column, row) for row in range(grid.rows)
                                   for column in range(grid.columns))}
    for seed, run in draws.items():
        before = sum(1 for found in seeds.values() if found)
        for name in run["windows"]:
            seeds[name].append(seed)
        after = sum(1 for found in seeds.values() if found)
        print(f"{seed:>4}  {run['status']:<4}  {len(run['windows']):>5}  {after - before:>4}  {after:>7}  {run['folder']}")
    for run in runs:
        doubtful = [f"{name} {entry['share']:.0%}" for name, entry in sorted(run["windows"].items())
                    if entry["share"] < LEAST_SHARE]
        if doubtful:
            print(f"seed {run['seed']}: cuts placed with little support: {', '.join(doubtful)}")

    unchecked = [name for name, found in seeds.items() if not found]
    print()
    print(f"checked {grid.count - len(unchecked)} of {grid.count} windows in {len(draws)} draws")
    print(f"never checked: {len(unchecked)}" + (": " + " ".join(unchecked) if unchecked else ""))
    print()
    for seed, run in draws.items():
        print(f"seed {seed}: " + " ".join(sorted(run["windows"], key=grid.order)))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(CSV_COLUMNS)
            for name, found in seeds.items():
                column, row = grid.place(name)
                box = grid.box(name)
                writer.writerow([name, column, row, *(f"{value:.3f}" for value in box), len(found),
                                 " ".join(str(seed) for seed in found)])
    if args.png:
        macros = read_macros(args.layout, args.lef) if args.lef else []
        counts = {name: len(found) for name, found in seeds.items()}
        draw(grid, counts, max(1, max(counts.values())), macros, args.png)
    return 0


if __name__ == "__main__":
    sys.exit(main())
