#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from drc_markers import read_lef, statements
from eco_windows import Unreadable

OUTPUT = re.compile(r"^(.*)\.output\((.*)\)\s*$")
ROOT = re.compile(r"^[\s(]*([a-z]\w*)")
ASSIGNMENT = re.compile(r"^\s*([a-z]\w*)\s*=\s*(.+)$")
MEASURE = re.compile(r"\.(space|separation|notch)\(.*?\b(\d+(?:\.\d+)?)\.(nm|um|mm)\b")
STRING = re.compile(r'"((?:[^"\\]|\\.)*)"')
UNITS_NM = {"nm": 1.0, "um": 1000.0, "mm": 1e6}


# DECK

def rule_name(arguments):
    # The deck names each rule by its first string; where that is blank the sign-off takes the rule
    # from the description, and two strings with no comma between them are one name.
    parts = re.split(r'"\s*,\s*"', arguments.strip())
    texts = STRING.findall(arguments)
    if not texts:
        return None, ""
    if len(parts) > 1:
        name, description = texts[0], texts[-1]
    else:
        name, description = "".join(texts), ""
    if not name.strip():
        name = description.split(" : ")[0]
    name = name.split(" : ")[0].strip()
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name.strip(), description


def read_deck(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    assigned = {}
    rules = []
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        assignment = ASSIGNMENT.match(line)
        if assignment and ".output(" not in line:
            assigned[assignment.group(1)] = assignment.group(2)
            continue
        if ".output(" not in line:
            continue
        match = OUTPUT.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: an output that this script does not read")
        expression, arguments = match.groups()
        name, description = rule_name(arguments)
        if not name or "S" not in name.split("."):
            continue
        root = ROOT.match(expression)
        if not root:
            raise Unreadable(f"{path}:{number}: spacing rule {name} measures no layer that this script reads")
        # A rule may output a layer that an earlier line measured (m4s2 = m4.space(...)).
        variable = root.group(1)
        if not MEASURE.search(expression) and MEASURE.search(assigned.get(variable, "")):
            expression = assigned[variable] + expression[root.end():]
            variable = ROOT.match(expression).group(1)
        measure = MEASURE.search(expression)
        layer = variable
        rules.append({"name": name, "description": description, "layer": layer, "line": number,
                      "expression": expression, "measure": measure})
    if not rules:
        raise Unreadable(f"{path}: no spacing rule (a name with an S part) was found")
    return rules


def deck_kind(rule, direction):
    text = rule["description"].lower()
    if "parallel run length" in text:
        return "run"
    if "tip-to-tip" in text:
        return "tip"
    if "corner" in text or "euclidian" in rule["expression"]:
        return "corner"
    if "edge" in text:
        return "edge"
    along = {"HORIZONTAL": "horizontal", "VERTICAL": "vertical"}.get(direction)
    if along and f"{along} spacing" in text:
        return "end"
    return "side"


# TECHNOLOGY LEF

def property_statements(statement):
    for token in statement[2:]:
        if token.startswith('"'):
            yield from statements(re.findall(r"[^\s;]+|;", token.strip('"')))


def lef_spacing(layer):
    # Every spacing that the layer's rules state, as (kind, value in nm, the LEF's words)
    found = []
    for statement in layer["statements"]:
        keyword = statement[0]
        text = " ".join(statement)
        if keyword == "SPACING":
            found.append(("always" if len(statement) == 2 else "edge", float(statement[1]) * 1000, text))
        elif keyword == "SPACINGTABLE" and statement[1:2] == ["PARALLELRUNLENGTH"]:
            found.extend(spacing_table(statement, text))
        elif keyword == "PROPERTY" and len(statement) > 2:
            for part in property_statements(statement):
                found.extend(property_spacing(part))
    return found


def spacing_table(statement, text):
    # PARALLELRUNLENGTH p0 p1 ... then WIDTH w v0 v1 ... a row
    try:
        rows = " ".join(statement[2:]).split("WIDTH")
        runs = [float(word) for word in rows[0].split()]
        table = [[float(word) for word in row.split()] for row in rows[1:]]
    except ValueError:
        raise Unreadable(f"technology LEF: '{text}'")
    if not table or any(len(row) != len(runs) + 1 for row in table):
        raise Unreadable(f"technology LEF: '{text}'")
    yield ("always", table[0][1] * 1000, f"SPACINGTABLE first entry {table[0][1]:g}")
    for row in table:
        for run, value in zip(runs, row[1:]):
            if value > table[0][1]:
                yield ("edge", value * 1000, f"width >= {row[0]:g} and run >= {run:g} (SPACINGTABLE)")


def property_spacing(part):
    text = " ".join(part)
    head = part[0]
    if head == "SPACING" and "ENDOFLINE" in part:
        yield ("edge", float(part[1]) * 1000, text)
        if "ENDTOEND" in part:
            value = float(part[part.index("ENDTOEND") + 1]) * 1000
            yield ("end", value, text)
    elif head == "SPACINGTABLE" and "DEFAULT" in part:
        yield ("always", float(part[part.index("DEFAULT") + 1]) * 1000, f"SPACINGTABLE DEFAULT {part[part.index('DEFAULT') + 1]}")
    elif head == "EOLKEEPOUT":
        yield ("tip", float(part[1]) * 1000, text)
    elif head == "CORNERSPACING" and "SPACING" in part[1:]:
        yield ("corner", float(part[part.index("SPACING", 1) + 1]) * 1000, text)


# Which of the LEF's conditional rules can stand for a deck rule of each kind
MATCHING = {
    "edge": {"edge", "end"},
    "end": {"end", "edge"},
    "tip": {"tip", "end", "corner"},
    "corner": {"corner"},
    "run": set(),
    "side": set(),
}


def judge(rule, lef_rules, cut):
    value = rule["value"]
    always = max((spacing for kind, spacing, _ in lef_rules if kind == "always"), default=0.0)
    if always >= value - 1e-6:
        return "given", f"{always:g} always"
    if cut:
        return "not given", f"{always:g} always" if always else "none"
    reaching = [(spacing, text) for kind, spacing, text in lef_rules
                if kind in MATCHING[rule["kind"]] and spacing >= value - 1e-6]
    if reaching:
        spacing, text = min(reaching)
        return "partly", f"{spacing:g} if {shorten(text)}"
    return "not given", f"{always:g} always" if always else "none"


def shorten(text, most=60):
    return text if len(text) <= most else text[:most - 3] + "..."


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Spacing rules of the DRC deck that the technology LEF does not "
                                                 "give the router.")
    parser.add_argument("--deck", required=True, help="the deck that the sign-off ran (drc/deck.drc of a run)")
    parser.add_argument("--lef", required=True, help="the technology LEF that the flow reads")
    args = parser.parse_args()

    try:
        tech = {"layers": {}, "vias": {}}
        read_lef(args.lef, tech, {}, 1000)
        layers = {name.lower(): name for name, rules in tech["layers"].items()
                  if rules.get("type") in ("ROUTING", "CUT")}
        if not layers:
            raise Unreadable(f"{args.lef}: no routing or cut layer")
        rules = read_deck(args.deck)
        routed = []
        front_end = 0
        for rule in rules:
            if rule["layer"] not in layers:
                front_end += 1
                continue
            if rule["measure"] is None:
                raise Unreadable(f"{args.deck}:{rule['line']}: spacing rule {rule['name']} has no distance that "
                                 f"this script reads")
            rule["value"] = float(rule["measure"].group(2)) * UNITS_NM[rule["measure"].group(3)]
            rule["lef_layer"] = layers[rule["layer"]]
            routed.append(rule)
    except Unreadable as error:
        print(f"drc_spacing: unreadable input: {error}", file=sys.stderr)
        return 2

    print(f"{len(rules)} spacing rules in the deck, {len(routed)} on the LEF's routing and cut layers, "
          f"{front_end} on layers that only the cells draw")
    print("given: the layer's unconditional LEF spacing reaches the deck's distance; partly: only a LEF rule "
          "with its own condition does")
    print()

    order = list(tech["layers"])
    routed.sort(key=lambda rule: (order.index(rule["lef_layer"]), rule["line"]))
    missing = {}
    width = max(len(rule["name"]) for rule in routed)
    print(f"{'layer':<5}  {'rule':<{width}}  {'nm':>6}  {'kind':<6}  {'router':<9}  LEF")
    for rule in routed:
        layer = tech["layers"][rule["lef_layer"]]
        rule["kind"] = deck_kind(rule, layer.get("direction"))
        verdict, lef_text = judge(rule, lef_spacing(layer), layer.get("type") == "CUT")
        if verdict != "given":
            missing.setdefault(rule["lef_layer"], []).append(f"{rule['name']} ({rule['value']:g}"
                                                             + (", partly" if verdict == "partly" else "") + ")")
        print(f"{rule['lef_layer']:<5}  {rule['name']:<{width}}  {rule['value']:>6g}  {rule['kind']:<6}  "
              f"{verdict:<9}  {lef_text}")

    print()
    print("not given to the router, by layer (nm):")
    for layer in order:
        if layer in missing:
            print(f"  {layer:<5} {', '.join(missing[layer])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
