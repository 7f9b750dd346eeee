#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

THRESHOLDS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
CORNERS = ("SS", "TT", "FF")

# The issue of each family's views, as the platform's own configuration reads them.
FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}

# Left out of the list, with the reason:
# - asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_SRAM_*: the SRAM threshold flavour, made for memory periphery.
#   The specification allows LVT, RVT and SLVT only.
# - asap7sc7p5t_DFFHQN{H2V2X,V2X,V4X}_*_nldm_FAKE.lib and asap7sc7p5t_DFHV2X.lef: multi-bit flip-flops
#   with placeholder timing and no layout in the kit's GDS.
# - asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407.lib.gz: a byte-identical copy of the 211120 fast RVT view.
# - fakeram*, fakeregfile_32x46 and fakeregfile_64x64: memories this design does not use. The one it
#   does use, fakeregfile_128x64, is a macro and is allowed by the netlist check, not by this list.

FRACTIONAL = re.compile(r"p\d")
THREE_THREE_THREE = {"AO333", "OA333", "AOI333", "OAI333"}
NAME = re.compile(r"^(?P<base>[A-Za-z0-9]+?)x(?P<drive>\d*(?:p\d+)?)(?P<tail>[A-Za-z]*)_ASAP7_75t_(?P<vt>SL|L|R)$")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
SEQUENTIAL = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ENDCAP"}


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    text = read_text(path)
    starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
    if not starts:
        raise SystemExit(f"cell_list: no cell in {path}")
    cells = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = bool(SEQUENTIAL.search(text, start, end))
    return cells


def lef_macros(path):
    macros = {}
    name = None
    for line in read_text(path).splitlines():
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
            macros[name] = ""
        elif name and words and words[0] == "CLASS":
            macros[name] = " ".join(words[1:])
        elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
    if not macros:
        raise SystemExit(f"cell_list: no macro in {path}")
    return macros


def verdict(name, kind, views):
    if kind == "physical":
        return "approved", "physical-only"
    match = NAME.match(name)
    if not match or not match.group("drive"):
        return "removed", "name without a drive strength"
    missing = [corner for corner in CORNERS if corner not in views] + ([] if "LEF" in views else ["LEF"])
    if missing:
        return "removed", "no " + "/".join(missing) + " view"
    if FRACTIONAL.search(match.group("drive")):
        return "removed", "fractional drive"
    if match.group("base") in THREE_THREE_THREE:
        return "removed", "3-3-3 gate"
    if kind == "sequential" and match.group("vt") == "SL":
        return "removed", "SLVT sequential"
    return "approved", "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--out", type=Path, default=Path("build/lib"))
    arguments = parser.parse_args()

    library_folder = arguments.platform / "lib" / "NLDM"
    lef_folder = arguments.platform / "lef"
    views = {}
    kinds = {}
    threshold_of = {}
    liberty_files = {corner: [] for corner in CORNERS}

    # LIBERTY VIEWS
    for threshold, suffix in THRESHOLDS.items():
        for corner in CORNERS:
            for family, issue in FAMILIES.items():
                matches = sorted(library_folder.glob(f"asap7sc7p5t_{family}_{threshold}_{corner}_nldm_{issue}.lib*"))
                if len(matches) != 1:
                    raise SystemExit(f"cell_list: expected one {family} {threshold} {corner} view, found {len(matches)}")
                liberty_files[corner].append(matches[0])
                for name, sequential in liberty_cells(matches[0]).items():
                    if not name.endswith("_ASAP7_75t_" + suffix):
                        raise SystemExit(f"cell_list: {name} in {matches[0].name} is not {threshold}")
                    views.setdefault(name, set()).add(corner)
                    previous = kinds.get(name)
                    kind = "sequential" if sequential else "logic"
                    if previous and previous != kind:
                        raise SystemExit(f"cell_list: {name} is {previous} in one view and {kind} in another")
                    kinds[name] = kind
                    threshold_of[name] = threshold

    # LEF VIEWS
    technology_lef = lef_folder / "asap7_tech_1x_201209.lef"
    cell_lefs = [lef_folder / f"asap7sc7p5t_28_{suffix}_1x_220121a.lef" for suffix in THRESHOLDS.values()]
    for path in [technology_lef] + cell_lefs:
        if not path.is_file():
            raise SystemExit(f"cell_list: missing {path}")
    for threshold, path in zip(THRESHOLDS, cell_lefs):
        for name, lef_class in lef_macros(path).items():
            views.setdefault(name, set()).add("LEF")
            threshold_of[name] = threshold
            if lef_class.split()[-1:] and lef_class.split()[-1] in PHYSICAL_CLASSES:
                if name in kinds:
                    raise SystemExit(f"cell_list: physical cell {name} has a Liberty view")
                kinds[name] = "physical"
            elif name not in kinds:
                raise SystemExit(f"cell_list: {name} ({lef_class}) has no Liberty view")

    # VERDICTS
    rows = []
    for name in sorted(views):
        result, reason = verdict(name, kinds.get(name, "logic"), views[name])
        rows.append((name, threshold_of[name], kinds.get(name, "logic"), result, reason))

    arguments.out.mkdir(parents=True, exist_ok=True)
    approved = [row[0] for row in rows if row[3] == "approved"]
    removed = [row[0] for row in rows if row[3] == "removed"]
    (arguments.out / "cells.txt").write_text("\n".join(approved) + "\n")
    (arguments.out / "dont_use.txt").write_text("\n".join(removed) + "\n")
    with open(arguments.out / "cell_classes.tsv", "w") as table:
        table.write("cell\tthreshold\tkind\tverdict\treason\n")
        for row in rows:
            table.write("\t".join(row) + "\n")
    for corner, paths in liberty_files.items():
        (arguments.out / f"liberty_{corner}.txt").write_text("".join(f"{path}\n" for path in paths))
    (arguments.out / "lef.txt").write_text("".join(f"{path}\n" for path in [technology_lef] + cell_lefs))

    physical = sum(1 for row in rows if row[3] == "approved" and row[2] == "physical")
    print(f"cell list: {len(approved)} approved ({physical} physical-only), {len(removed)} removed, in {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
