#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

MACROS = ("fakeregfile_128x64",)
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "wand", "wor", "supply0", "supply1",
                "assign", "parameter", "localparam", "genvar"}
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<directive>`[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"\n]*")
  | (?P<mark>[()\[\]{},;:.=#+\-])
""", re.S | re.X)


class Unreadable(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def tokens(text):
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"line {line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment", "attribute", "directive"):
            yield kind, value, line
        line += value.count("\n")
        position = match.end()


def skip_group(stream, index, opening, closing):
    depth = 0
    while index < len(stream):
        value = stream[index][1]
        if value == opening:
            depth += 1
        elif value == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Unreadable(f"line {stream[-1][2]}: '{opening}' is never closed")


def skip_statement(stream, index):
    while index < len(stream) and stream[index][1] != ";":
        if stream[index][1] in ("(", "{"):
            index = skip_group(stream, index, stream[index][1], ")" if stream[index][1] == "(" else "}")
            continue
        index += 1
    if index >= len(stream):
        raise Unreadable("file ends inside a statement")
    return index + 1


def verilog_instances(text, top):
    stream = list(tokens(text))
    modules = {}
    index = 0
    while index < len(stream):
        kind, value, line = stream[index]
        if value != "module":
            raise Unreadable(f"line {line}: expected 'module', found {value!r}")
        name = stream[index + 1][1]
        index = skip_statement(stream, index + 2)
        cells = []
        while True:
            if index >= len(stream):
                raise Unreadable(f"module {name} has no endmodule")
            kind, value, line = stream[index]
            if value == "endmodule":
                index += 1
                break
            if value in DECLARATIONS:
                index = skip_statement(stream, index + 1)
                continue
            if kind not in ("name", "escaped"):
                raise Unreadable(f"line {line}: expected a declaration or an instance, found {value!r}")
            master = value.lstrip("\\")
            index += 1
            if stream[index][1] == "#":
                index = skip_group(stream, index + 1, "(", ")")
            while True:
                if stream[index][0] not in ("name", "escaped"):
                    raise Unreadable(f"line {stream[index][2]}: instance of {master} has no name")
                index += 1
                if stream[index][1] == "[":
                    index = skip_group(stream, index, "[", "]")
                if stream[index][1] != "(":
                    raise Unreadable(f"line {stream[index][2]}: instance of {master} has no connections")
                index = skip_group(stream, index, "(", ")")
                cells.append(master)
                if stream[index][1] == ",":
                    index += 1
                    continue
                if stream[index][1] != ";":
                    raise Unreadable(f"line {stream[index][2]}: expected ';' after an instance of {master}")
                index += 1
                break
        if name in modules:
            raise Unreadable(f"module {name} is defined twice")
        modules[name] = cells
    if not modules:
        raise Unreadable("no module")

    # FLATTEN FROM THE TOP
    if top is None:
        used = {master for cells in modules.values() for master in cells}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise Unreadable(f"cannot tell the top among {tops}; give --top")
        top = tops[0]
    if top not in modules:
        raise Unreadable(f"no module {top}")
    flat = {}

    def leaves(name, path):
        if name in path:
            raise Unreadable(f"module {name} instantiates itself")
        if name not in flat:
            counts = Counter()
            for master in modules[name]:
                if master in modules:
                    counts.update(leaves(master, path + (name,)))
                else:
                    counts[master] += 1
            flat[name] = counts
        return flat[name]

    return leaves(top, ())


def def_instances(text):
    match = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.S | re.M)
    if not match:
        raise Unreadable("no COMPONENTS section")
    declared = int(match.group(1))
    counts = Counter()
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3 or words[2].startswith(("+", "(")):
            raise Unreadable(f"cannot read component {' '.join(words[:6])!r}")
        counts[words[2]] += 1
    if sum(counts.values()) != declared:
        raise Unreadable(f"COMPONENTS declares {declared} and lists {sum(counts.values())}")
    return counts


def main():
    parser = argparse.ArgumentParser(
        description="Holds a netlist or DEF to the approved cell list. The SLVT share counts standard-cell "
                    "instances: every leaf instance but the allowed macros and the physical-only cells "
                    "(fill, tap, decap), whose share is left out. Tie cells, clock gates, buffers and off-list "
                    "cells count.")
    parser.add_argument("design", type=Path, help="Verilog netlist or DEF, optionally gzipped")
    parser.add_argument("--list", type=Path, default=Path("build/lib/cell_classes.tsv"))
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", default=list(MACROS))
    parser.add_argument("--max-slvt-percent", type=float, default=35.0)
    parser.add_argument("--planned", type=int, help="planned standard-cell count, printed beside the measured one")
    arguments = parser.parse_args()

    try:
        classes = {}
        for number, line in enumerate(read_text(arguments.list).splitlines()):
            fields = line.split("\t")
            if number == 0:
                continue
            if len(fields) != 5:
                raise Unreadable(f"{arguments.list}:{number + 1}: expected five fields")
            classes[fields[0]] = fields
        if not classes:
            raise Unreadable(f"{arguments.list} lists no cell")
        text = read_text(arguments.design)
        is_def = arguments.design.name.removesuffix(".gz").endswith(".def")
        instances = def_instances(text) if is_def else verilog_instances(text, arguments.top)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        print(f"check_cells: {arguments.design}: {error}", file=sys.stderr)
        return 2

    # CLASSIFY
    total = sum(instances.values())
    macros = physical = standard = slvt = 0
    off_list = Counter()
    slvt_sequential = Counter()
    for master, count in instances.items():
        if master in arguments.macro:
            macros += count
            continue
        name, threshold, kind, verdict, reason = classes.get(master, (master, "-", "unknown", "removed", "not in the kit"))
        if verdict != "approved":
            off_list[f"{master} ({reason})"] += count
        if kind == "physical":
            physical += count
            continue
        standard += count
        if threshold == "SLVT":
            slvt += count
            if kind == "sequential":
                slvt_sequential[master] += count

    share = 100.0 * slvt / standard if standard else 0.0
    print(f"cells: {total} instances, {standard} standard cells, SLVT share {share:.1f}% ({slvt}), "
          f"off-list {sum(off_list.values())}, SLVT sequential {sum(slvt_sequential.values())}, "
          f"macros {macros}, physical-only {physical}")
    if arguments.planned:
        print(f"size: {standard} standard cells without fill, tap or decap, against {arguments.planned:,} planned "
              f"({100.0 * (standard - arguments.planned) / arguments.planned:+.1f}%)")

    # VERDICT
    failures = []
    if standard == 0:
        failures.append("no standard cell found")
    if share > arguments.max_slvt_percent:
        failures.append(f"SLVT share {share:.1f}% is over {arguments.max_slvt_percent:g}%")
    failures += [f"off-list: {count} x {master}" for master, count in off_list.most_common()]
    failures += [f"SLVT sequential: {count} x {master}" for master, count in slvt_sequential.most_common()]
    for failure in failures:
        print(f"check_cells: FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
