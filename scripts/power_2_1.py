#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import math
import os
import re
import sys

MW = 1e3
UW = 1e6


class CheckFailed(Exception):
    pass


class Checks:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def expect(self, name, condition, detail):
        self.lines.append(f"{'PASS' if condition else 'FAIL'} {name}: {detail}")
        if not condition:
            self.failed += 1


# INPUTS
def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_instances(path):
    rows = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            raise CheckFailed(f"{path}: columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            if row["instance"] in rows:
                raise CheckFailed(f"{path}: instance {row['instance']} listed twice")
            rows[row["instance"]] = {
                "cell": row["cell"],
                "internal": float(row["internal_w"]),
                "switching": float(row["switching_w"]),
                "leakage": float(row["leakage_w"]),
                "total": float(row["total_w"]),
            }
    return rows


def read_report_instances(path):
    # report_power -instances
    rows = {}
    pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if not match:
                continue
            try:
                values = [float(match[index]) for index in range(1, 5)]
            except ValueError:
                continue
            rows[unescape(match[5])] = dict(zip(("internal", "switching", "leakage", "total"), values))
    if not rows:
        raise CheckFailed(f"{path}: no instance rows")
    return rows


def read_clock_tree(path):
    rows = {}
    with open(path) as table:
        for row in csv.DictReader(table):
            # A macro is reached once at each clock pin; any other cell only once.
            if row["instance"] in rows:
                if row["role"] == "macro":
                    continue
                raise CheckFailed(f"{path}: {row['instance']} reached twice by the trace")
            row["level"] = int(row["level"])
            rows[row["instance"]] = row
    return rows


def read_activity(path):
    entry = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    pins = {}
    with open(path) as source:
        for line in source:
            if not line.startswith('set "::so::activity('):
                continue
            match = entry.match(line.rstrip("\n"))
            if not match:
                raise CheckFailed(f"{path}: not read: {line[:80]}")
            pins[unescape(match[1])] = (float(match[2]), float(match[3]))
    return pins


def read_lef_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    # A bus pin of a macro is named by bit in the LEF and whole in the netlist.
                    directions[macro][pin] = words[1]
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path, directions):
    text = open(path).read()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s(),]*)\s*\)")
    drivers = {}
    loads = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    cells = {}
    for match in statement.finditer(text):
        cell, name = match[1], match[2]
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = name[1:] if name.startswith("\\") else name
        cells[name] = cell
        for pin, expression in connection.findall(match[3]):
            expression = expression.strip()
            nets = [item.strip() for item in expression.strip("{}").split(",")] if expression.startswith("{") \
                else [expression]
            direction = directions.get(cell, {}).get(pin)
            if direction is None:
                raise CheckFailed(f"{path}: no direction for {cell}/{pin}")
            for net in nets:
                if not net or "'" in net:
                    continue
                net = net[1:] if net.startswith("\\") else net
                if direction == "OUTPUT":
                    drivers[net] = name
                    outputs_of[name].append(net)
                else:
                    loads[net].append(name)
                    inputs_of[name].append(net)
    if not cells:
        raise CheckFailed(f"{path}: no cell instances")
    return cells, drivers, loads, outputs_of, inputs_of


def read_probe(path):
    fields = None
    cycles = []
    problems = 0
    with open(path) as log:
        for line in log:
            if not line.startswith("power_probe: "):
                continue
            words = line.split()[1:]
            if words[0] == "fields":
                fields = words[1:]
                continue
            if fields is None or len(words) != len(fields):
                problems += 1
                continue
            cycles.append(dict(zip(fields, words)))
    if fields is None or not cycles or problems:
        raise CheckFailed(f"{path}: {len(cycles)} probe cycles, {problems} lines not read, "
                          f"header {'found' if fields else 'missing'}")
    return cycles


# WORKLOAD SERIES
def bit(value):
    # An unknown value, before the resets have acted, counts as high.
    return 0 if value == "0" else 1


def derive_series(cycles, taps, entries):
    count = len(cycles)
    series = {}
    single = ["rst", "cfg_reset", "cfg_edge", "sweep_busy", "capture_busy", "sweep_start", "stage1_valid",
              "sample_error", "estimate_error", "row_arriving", "monitor_square_valid", "capture_start",
              "capture_accept", "window_write_load", "window_arriving", "region_valid", "update_enable",
              "weight_write", "table_write", "write_accept", "read_decide", "read_window",
              "address_handshake", "data_handshake", "read_handshake", "read_issued", "read_data_load"]
    for name in single:
        series[name] = [bit(cycle[name]) for cycle in cycles]
    series["sample_count_open"] = [1 - bit(cycle["sample_errors_full"]) for cycle in cycles]
    series["estimate_count_open"] = [1 - bit(cycle["estimate_errors_full"]) for cycle in cycles]
    for name in ("coef_index", "write_kind"):
        series[name] = [int(cycle[name]) if cycle[name].isdigit() else -1 for cycle in cycles]

    # Operand values in use, tap k in bits 12k+11..12k and entry i in bits 10i+9..10i.
    def words(name, width, number):
        values = []
        for cycle in cycles:
            text = cycle[name]
            if any(character not in "0123456789abcdefABCDEF" for character in text):
                values.append(None)
                continue
            value = int(text, 16)
            values.append([(value >> (width * index)) & ((1 << width) - 1) for index in range(number)])
        return values

    weights = words("weights_in_use", 12, taps)
    tables = words("entries_in_use", 10, entries)

    def changes(values, number):
        # Element i changes at the edge that ends cycle c; an unknown value counts as a change.
        result = []
        for index in range(count):
            if index + 1 >= count:
                result.append([0] * number)
            elif values[index] is None or values[index + 1] is None:
                result.append([1] * number)
            else:
                result.append([int(values[index][i] != values[index + 1][i]) for i in range(number)])
        return result

    series["weight_change"] = changes(weights, taps)
    series["entry_change"] = changes(tables, entries)

    # A product of tap k takes a new value one edge after w[k] or any entry in use changed, a copy two.
    tap_change_1 = [[0] * taps]
    for index in range(1, count):
        any_entry = any(series["entry_change"][index - 1])
        tap_change_1.append([int(series["weight_change"][index - 1][k] or any_entry) for k in range(taps)])
    series["tap_change_1"] = tap_change_1
    series["tap_change_2"] = [[0] * taps] + tap_change_1[:-1]

    # The refresh enables follow an accumulator write by one, two and three edges.
    written = [series["update_enable"][i] | series["weight_write"][i] | series["table_write"][i]
               for i in range(count)]
    series["coef_written"] = written
    for delay in (1, 2, 3):
        series[f"refresh_{delay}"] = [0] * delay + written[:count - delay]
    series["scopes"] = [{name: values[index] for name, values in series.items()} for index in range(count)]
    return series


def duty(expression, elements, series, clock):
    # Mean over the group's elements of the fraction of its clock's cycles with the expression high
    if not expression.strip():
        return None
    if expression.strip() in ("1", "0"):
        return float(expression)
    code = compile(expression, "<enable>", "eval")
    scopes = series["scopes"]
    edges = [index for index in range(len(scopes)) if clock == "clk" or scopes[index]["cfg_edge"]]
    total = 0.0
    for k in range(elements):
        high = 0
        for index in edges:
            scope = scopes[index]
            scope["k"] = k
            high += 1 if eval(code, {"__builtins__": {}}, scope) else 0
        total += high / len(edges)
    return total / elements


# GROUPING
def register_pattern(names):
    parts = []
    for name in names.split():
        escaped = re.escape(name).replace(r"\*", r"\d+")
        parts.append(escaped + r"(\[\d+\])*(\$\S*)?")
    return re.compile("^(" + "|".join(parts) + ")$")


def read_units(path):
    units = []
    with open(path) as table:
        for row in csv.DictReader(table):
            ports = re.compile("^(" + row["ports"] + ")") if row["ports"] else None
            units.append((row["unit"], re.compile("^(" + row["prefix"] + ")"), row["prefix"], row["note"], ports))
    return units


def assign_units(instances, tree_cells, units, cells, drivers, loads, outputs_of, inputs_of):
    # Clock tree cells form a unit of their own, named cells take the unit of their prefix, and the rest
    # are placed by connection.
    def prefix_unit(name):
        found = []
        for unit, pattern, _, _, _ in units:
            match = pattern.match(name)
            if match:
                found.append(unit.format(*match.groups()[1:]) if "{" in unit else unit)
        return found

    unit_of = {}
    connected = []
    ambiguous = []
    prefix_counts = collections.Counter()
    for name in instances:
        if name in tree_cells:
            unit_of[name] = "clock tree"
            continue
        found = prefix_unit(name)
        if len(found) > 1:
            ambiguous.append(name)
        if found and found[0] != "by connection":
            unit_of[name] = found[0]
            prefix_counts[found[0]] += 1
        elif found:
            connected.append(name)
        else:
            ambiguous.append(name)

    # Unnamed logic takes the unit of the named cells that its outputs feed, found through other unnamed
    # cells, each load pin weighing the same. Where its outputs reach only ports (scan outputs, say), it
    # takes the unit of the named cells that drive its inputs, found the same way.
    named = set(unit_of)

    def spread(name, neighbours, memory):
        if name in memory:
            return memory[name]
        memory[name] = collections.Counter()
        shares = collections.Counter()
        found = neighbours(name)
        for other in found:
            if other in named:
                shares[unit_of[other]] += 1.0
            elif other in cells:
                for unit, share in spread(other, neighbours, memory).items():
                    shares[unit] += share
        if found:
            shares = collections.Counter({unit: share / len(found) for unit, share in shares.items()})
        memory[name] = shares
        return shares

    def fanout(name):
        return [load for net in outputs_of.get(name, []) for load in loads.get(net, [])]

    def fanin(name):
        return [drivers[net] for net in inputs_of.get(name, []) if net in drivers]

    # Logic between ports alone (a tie cell feeding response bits, say) takes the unit of its ports.
    def port_unit(name):
        seen = {name}
        waiting = [name]
        while waiting:
            current = waiting.pop()
            for net in outputs_of.get(current, []):
                if not loads.get(net):
                    for unit, _, _, _, ports in units:
                        if ports and ports.match(net):
                            return unit
                for load in loads.get(net, []):
                    if load not in seen and load in cells:
                        seen.add(load)
                        waiting.append(load)
        return None

    sys.setrecursionlimit(100000)
    forward_memory = {}
    backward_memory = {}
    by_fanin = 0
    for name in connected:
        shares = spread(name, fanout, forward_memory)
        if not shares:
            shares = spread(name, fanin, backward_memory)
            by_fanin += 1
        if shares:
            unit_of[name] = max(sorted(shares), key=lambda unit: shares[unit])
        elif port_unit(name):
            unit_of[name] = port_unit(name)
    return unit_of, connected, by_fanin, ambiguous, prefix_counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the 2.1 sign-off run's folder")
    parser.add_argument("--instances", help="per-instance power table, if not the sign-off run's own")
    parser.add_argument("--netlist", required=True, help="flat netlist of the 2.1 layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--clock-tree", required=True, help="clock tree trace of the 2.1 layout")
    parser.add_argument("--clock-only", required=True, help="per-instance report with no data toggles")
    parser.add_argument("--flow", nargs="+", required=True, metavar="NAME=FOLDER",
                        help="flow reports to set beside the sign-off's totals")
    parser.add_argument("--probe", required=True, help="log of the RTL workload run with the power probe")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--macro-mw", type=float, default=1.5, help="the specification's power of each macro")
    parser.add_argument("--taps", type=int, default=9)
    parser.add_argument("--flops-per-gate", type=int, default=32)
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--out", required=True)
    parser.add_argument("--quiet-passes", action="store_true", help="print only the checks that fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    checks = Checks()

    # READ
    report = json.load(open(os.path.join(arguments.signoff, "report.json")))
    figures = report["figures"]
    instances = read_instances(arguments.instances or os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    tree = read_clock_tree(arguments.clock_tree)
    clock_only = read_report_instances(arguments.clock_only)
    directions = read_lef_directions(arguments.lef)
    cells, drivers, loads, outputs_of, inputs_of = read_netlist(arguments.netlist, directions)
    cycles = read_probe(arguments.probe)
    group_rows = list(csv.DictReader(open(arguments.groups)))
    units = read_units(arguments.units)

    period_ns = 1.0 / (activity["clk"][0] / 2.0) * 1e9
    cycle_count = len(cycles)
    workload_cycles = figures["workload_ns"] / period_ns
    checks.expect("workload length", abs(cycle_count - workload_cycles) < 1.0,
                  f"RTL run {cycle_count} cycles, gate-level workload {workload_cycles:.1f} cycles")
    # The netlist leaves out fill, decap and tap cells.
    logic_instances = {name for name, row in instances.items()
                       if not (re.match(r"(FILLER|DECAP|TAPCELL)", row["cell"]) and row["total"] == 0.0)}
    checks.expect("netlist", set(cells) == logic_instances,
                  f"{len(cells)} cells in the netlist, {len(logic_instances)} logic cells in the power table")

    # CELL KINDS
    flops = {name for name, row in tree.items() if row["role"] == "flop"}
    gates = {name for name, row in tree.items() if row["role"] == "gate"}
    tree_cells = {name for name, row in tree.items() if row["role"] in ("buffer", "inverter")}
    macros = {name for name, row in instances.items() if row["cell"].startswith("fakeregfile")}
    physical = {name for name, row in instances.items()
                if re.match(r"(FILLER|DECAP|TAPCELL)", row["cell"]) and row["total"] == 0.0}
    sequential_cells = {name for name, row in instances.items() if re.match(r"(S?DFF|SDFH|DFFH)", row["cell"])}
    checks.expect("every register traced", sequential_cells == flops,
                  f"{len(sequential_cells)} registers in the power table, {len(flops)} clock sinks traced")
    for name, row in tree.items():
        if row["role"] == "other":
            checks.expect("clock sinks", False, f"{name} ({row['cell']}) is on a clock net")

    # POWER BY GROUP
    def total(names, field="total"):
        return sum(instances[name][field] for name in names)

    spec_macro_w = arguments.macro_mw * 1e-3 * len(macros)
    register_clock = {name: clock_only[name]["total"] for name in flops if name in clock_only}
    checks.expect("clock part of every register", len(register_clock) == len(flops),
                  f"{len(register_clock)} of {len(flops)} registers in the no-data report")
    group_table = []

    def add_group(name, members, extra_total=0.0, note=""):
        group_table.append({
            "group": name, "instances": len(members),
            "internal_mw": total(members, "internal") * MW, "switching_mw": total(members, "switching") * MW,
            "leakage_mw": total(members, "leakage") * MW, "total_mw": (total(members) + extra_total) * MW,
            "note": note})

    add_group("macros, own Liberty power", macros, note="eight register file macros, typical view only")
    group_table.append({"group": "macros, the specification's share", "instances": len(macros),
                        "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0,
                        "total_mw": spec_macro_w * MW,
                        "note": f"{arguments.macro_mw} mW a macro, added by the sign-off"})
    levels = collections.defaultdict(list)
    for name in tree_cells:
        levels[(tree[name]["clock"], tree[name]["level"])].append(name)
    for clock, level in sorted(levels):
        add_group(f"clock tree {clock} level {level}", levels[(clock, level)])
    add_group("clock gates", gates, note="the cfg_clk gate and the 16 macro clock gates")
    clock_part = sum(register_clock.values())
    register_total = total(flops)
    group_table.append({"group": "registers, clock part", "instances": len(flops), "internal_mw": "",
                        "switching_mw": "", "leakage_mw": "", "total_mw": clock_part * MW,
                        "note": "each register's power with no toggle on its data pins and output"})
    group_table.append({"group": "registers, data part", "instances": len(flops), "internal_mw": "",
                        "switching_mw": "", "leakage_mw": "", "total_mw": (register_total - clock_part) * MW,
                        "note": "the rest of each register's power"})
    combinational = set(instances) - macros - tree_cells - gates - flops - physical
    add_group("combinational", combinational, note="logic, repair, hold, port and spare gates")
    add_group("physical cells", physical, note="fill, decap and tap cells")
    leakage = total(instances, "leakage")
    group_sum = sum(row["total_mw"] for row in group_table)
    power_mw = figures["power_mw"]
    checks.expect("groups add up", abs(group_sum - power_mw) <= arguments.tolerance_mw,
                  f"{group_sum:.4f} mW against the sign-off's power_mw {power_mw:.4f} "
                  f"(tolerance {arguments.tolerance_mw} mW)")
    tree_mw = sum(row["total_mw"] for row in group_table if row["group"].startswith("clock tree"))
    gate_mw = next(row["total_mw"] for row in group_table if row["group"] == "clock gates")
    comparisons = [
        ("clock_power_mw", tree_mw + gate_mw, "clock tree and clock gates"),
        ("sequential_power_mw", register_total * MW, "registers"),
        ("combinational_power_mw", total(combinational | physical) * MW, "combinational and physical"),
        ("macro_power_mw", total(macros) * MW + spec_macro_w * MW, "macros"),
        ("leakage_power_mw", leakage * MW, "leakage of every instance"),
    ]
    for figure, value, what in comparisons:
        checks.expect(f"sign-off {figure}", abs(value - figures[figure]) <= arguments.tolerance_mw,
                      f"{what} {value:.4f} mW against {figures[figure]:.4f} mW")
    write_csv(os.path.join(arguments.out, "groups.csv"), group_table,
              ["group", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "note"])

    # CLOCK TREE BY LEVEL
    level_rows = []
    for clock, level in sorted({(row["clock"], row["level"]) for row in tree.values()}):
        members = [name for name, row in tree.items() if row["clock"] == clock and row["level"] == level]
        roles = collections.Counter(tree[name]["role"] for name in members)
        buffers = [name for name in members if name in tree_cells]
        level_rows.append({
            "clock": clock, "level": level, "buffers": len(buffers), "gates": roles["gate"],
            "registers": roles["flop"], "macro_pins": roles["macro"],
            "buffer_mw": total(buffers) * MW,
            "buffer_switching_mw": total(buffers, "switching") * MW})
    write_csv(os.path.join(arguments.out, "clock_tree_levels.csv"), level_rows,
              ["clock", "level", "buffers", "gates", "registers", "macro_pins", "buffer_mw", "buffer_switching_mw"])

    # POWER BY UNIT
    unit_of, connected, by_fanin, ambiguous, prefix_counts = assign_units(
        instances, tree_cells, units, cells, drivers, loads, outputs_of, inputs_of)
    checks.expect("unit prefixes", not ambiguous,
                  f"{len(ambiguous)} instances match no prefix or more than one"
                  + (f", first {ambiguous[0]}" if ambiguous else ""))
    unassigned = [name for name in instances if name not in unit_of]
    checks.expect("every instance in one unit", not unassigned and len(unit_of) == len(instances),
                  f"{len(unit_of)} of {len(instances)} instances placed, {len(connected)} by connection "
                  f"({by_fanin} by their inputs)" + (f", first left out {unassigned[0]}" if unassigned else ""))

    def fanout(name):
        return [load for net in outputs_of.get(name, []) for load in loads.get(net, [])]

    unit_rows = []
    unit_names = sorted(set(unit_of.values()), key=lambda unit: (not unit.startswith("symbol path"), unit))
    for unit in unit_names:
        members = [name for name, value in unit_of.items() if value == unit]
        registers = [name for name in members if name in flops]
        extra = spec_macro_w if unit == "snapshot" else 0.0
        unit_rows.append({
            "unit": unit, "instances": len(members), "registers": len(registers),
            "register_mw": total(registers) * MW,
            "register_clock_mw": sum(register_clock.get(name, 0.0) for name in registers) * MW,
            "macro_mw": (total([name for name in members if name in macros]) + extra) * MW,
            "other_mw": total([name for name in members if name not in flops and name not in macros]) * MW,
            "total_mw": (total(members) + extra) * MW,
            "by_connection": sum(1 for name in members if name in connected)})
    unit_sum = sum(row["total_mw"] for row in unit_rows)
    checks.expect("units add up", abs(unit_sum - power_mw) <= arguments.tolerance_mw,
                  f"{unit_sum:.4f} mW against {power_mw:.4f} mW")
    write_csv(os.path.join(arguments.out, "units.csv"), unit_rows,
              ["unit", "instances", "registers", "register_mw", "register_clock_mw", "macro_mw", "other_mw",
               "total_mw", "by_connection"])
    write_csv(os.path.join(arguments.out, "unit_prefixes.csv"),
              [{"unit": unit, "prefix": prefix, "instances": len(connected) if unit == "by connection" else sum(
                  count for name, count in prefix_counts.items()
                  if name == unit or (unit.startswith("symbol path") and name.startswith("symbol path"))),
                "note": note} for unit, _, prefix, note, _ in units],
              ["unit", "prefix", "instances", "note"])

    # WORKLOAD
    entries = 3
    series = derive_series(cycles, arguments.taps, entries)
    # The shape counts only cycles seen high; the enables above count unknown values as high.
    def seen(name):
        return [int(cycle[name] == "1") for cycle in cycles]

    sweep = seen("sweep_busy")
    capture = seen("capture_busy")
    shape = [
        ("cycles", cycle_count),
        ("sweep busy", sum(sweep)),
        ("capture busy", sum(capture)),
        ("sweep and capture busy", sum(a & b for a, b in zip(sweep, capture))),
        ("neither busy", sum(1 for a, b in zip(sweep, capture) if not a and not b)),
        ("core reset", sum(seen("rst"))),
        ("configuration reset", sum(seen("cfg_reset"))),
        ("core reset unknown", sum(1 for cycle in cycles if cycle["rst"] not in "01")),
        ("update enable", sum(seen("update_enable"))),
        ("coefficient writes", sum(seen("weight_write")) + sum(seen("table_write"))),
        ("configuration clock edges", sum(seen("cfg_edge"))),
    ]
    write_csv(os.path.join(arguments.out, "workload.csv"),
              [{"measure": name, "cycles": value, "fraction": value / cycle_count} for name, value in shape],
              ["measure", "cycles", "fraction"])

    tap_rows = []
    for k in range(arguments.taps):
        tap_rows.append({
            "operand": f"w[{k}]",
            "changes": sum(row[k] for row in series["weight_change"]),
            "product_enable_cycles": sum(row[k] | series["rst"][i] for i, row in enumerate(series["tap_change_1"]))})
    for i in range(entries):
        tap_rows.append({
            "operand": f"L[{i}]",
            "changes": sum(row[i] for row in series["entry_change"]),
            "product_enable_cycles": ""})
    write_csv(os.path.join(arguments.out, "operands.csv"), tap_rows,
              ["operand", "changes", "product_enable_cycles"])

    # REGISTER GROUPS
    gate_overhead_w = sum(instances[name]["total"] for name in gates if "g_macro" in name) / \
        max(1, sum(1 for name in gates if "g_macro" in name))
    leaf_share = {}
    for name in tree_cells:
        sinks = [load for net in outputs_of.get(name, []) for load in loads.get(net, []) if load in flops]
        for sink in sinks:
            leaf_share[sink] = instances[name]["switching"] / len(sinks)

    member_of = {}
    register_rows = []
    spare_means = {}
    for row in group_rows:
        pattern = register_pattern(row["registers"])
        members = [name for name in flops if pattern.match(name)]
        for name in members:
            member_of.setdefault(name, []).append(row["group"])
        checks.expect(f"group {row['group']}", bool(members), f"{len(members)} registers")
        if not members:
            continue
        wrong_clock = [name for name in members if tree[name]["clock"] != row["clock"]]
        checks.expect(f"clock of {row['group']}", not wrong_clock,
                      f"{len(wrong_clock)} registers on another clock than {row['clock']}")
        elements = int(row["elements"])
        clock = row["clock"]
        load = duty(row["load_enable"], elements if "k" in row["load_enable"] else 1, series, clock)
        spec = duty(row["spec_enable"], elements if "k" in row["spec_enable"] else 1, series, clock)
        tap = duty(row["tap_enable"], elements, series, clock)
        rates = []
        for name in members:
            rate = activity.get(name + ".QN")
            if rate is None:
                checks.expect(f"toggle rate of {name}", False, "no activity on QN")
                continue
            rates.append(rate[0] / (activity["clk"][0] / 2.0))
        power = total(members)
        clock_w = sum(register_clock[name] for name in members)
        gateable = clock_w + sum(leaf_share.get(name, 0.0) for name in members)
        # One gate for each element with an enable of its own, and at least one for every 32 registers.
        gate_count = max(math.ceil(len(members) / arguments.flops_per_gate),
                         elements if "k" in row["load_enable"] + row["spec_enable"] + row["tap_enable"] else 1)
        overhead = gate_count * gate_overhead_w

        def saving(enable_duty, gated=gateable):
            if enable_duty is None:
                return ""
            return max(0.0, (1.0 - enable_duty) * gated - overhead) * MW

        register_rows.append({
            "group": row["group"], "unit": row["unit"], "clock": clock, "registers": len(members),
            "enable_registers": sum(1 for name in members if "$_DFFE_" in name),
            "mw": power * MW, "clock_part_mw": clock_w * MW, "data_part_mw": (power - clock_w) * MW,
            "uw_per_register": power / len(members) * UW,
            "load_duty": "" if load is None else load, "spec_duty": "" if spec is None else spec,
            "tap_duty": "" if tap is None else tap,
            "toggle_rate": sum(rates) / len(rates) if rates else "",
            "gateable_mw": gateable * MW, "gates": gate_count,
            "saving_load_enable_mw": saving(load),
            "saving_spec_enable_mw": saving(spec), "saving_tap_enable_mw": saving(tap),
            "saving_tap_registers_only_mw": saving(tap, clock_w)})
        if row["unit"] == "spares":
            spare_means[clock] = (sum(instances[name]["total"] for name in members) / len(members),
                                  clock_w / len(members))
    doubled = [name for name, found in member_of.items() if len(found) > 1]
    missing = [name for name in flops if name not in member_of]
    checks.expect("every register in one group", not doubled and not missing,
                  f"{len(doubled)} in two groups, {len(missing)} in none"
                  + (f", first {(doubled + missing)[0]}" if doubled or missing else ""))
    write_csv(os.path.join(arguments.out, "registers.csv"), register_rows,
              ["group", "unit", "clock", "registers", "enable_registers", "mw", "clock_part_mw", "data_part_mw",
               "uw_per_register", "load_duty", "spec_duty", "tap_duty", "toggle_rate", "gateable_mw", "gates",
               "saving_load_enable_mw", "saving_spec_enable_mw", "saving_tap_enable_mw",
               "saving_tap_registers_only_mw"])

    # POWER BY CLOCK
    clock_rows = []
    for clock in ("clk", "cfg_clk"):
        members = [name for name in flops if tree[name]["clock"] == clock]
        by_cell = collections.defaultdict(list)
        for name in members:
            by_cell[instances[name]["cell"]].append(register_clock[name])
        for cell, values in sorted(by_cell.items(), key=lambda item: (-len(item[1]), item[0])):
            clock_rows.append({"clock": clock, "cell": cell, "registers": len(values),
                               "clock_only_uw": sum(values) / len(values) * UW, "clock_part_mw": sum(values) * MW})
        spare = spare_means.get(clock)
        clock_rows.append({"clock": clock, "cell": "spare flops, measured power", "registers": "",
                           "clock_only_uw": spare[0] * UW if spare else "", "clock_part_mw": ""})
        tree_members = [name for name in tree_cells if tree[name]["clock"] == clock]
        clock_rows.append({"clock": clock, "cell": "tree buffers", "registers": len(tree_members),
                           "clock_only_uw": "", "clock_part_mw": total(tree_members) * MW})
        spare_only = [name for name in tree_members if fanout(name)
                      and all(load.startswith("spare_") for load in fanout(name))]
        clock_rows.append({"clock": clock, "cell": "tree buffers driving spare flops alone",
                           "registers": len(spare_only), "clock_only_uw": "",
                           "clock_part_mw": total(spare_only) * MW})
    write_csv(os.path.join(arguments.out, "clocks.csv"), clock_rows,
              ["clock", "cell", "registers", "clock_only_uw", "clock_part_mw"])

    # FLOW ANALYSIS BESIDE THE SIGN-OFF
    flow_rows = [{"analysis": "sign-off", "sequential_mw": figures["sequential_power_mw"],
                  "combinational_mw": figures["combinational_power_mw"], "clock_mw": figures["clock_power_mw"],
                  "macro_mw": figures["macro_power_mw"] - spec_macro_w * MW,
                  "leakage_mw": figures["leakage_power_mw"],
                  "total_mw": figures["power_mw"] - spec_macro_w * MW}]
    for item in arguments.flow:
        name, folder = item.split("=", 1)
        totals = json.load(open(os.path.join(folder, "totals.json")))
        log = open(os.path.join(folder, "log")).read()
        lost = re.findall(r"STA-0366|not found", log)
        checks.expect(f"flow analysis {name}", not lost and "power report: written" in log,
                      f"{len(lost)} names not found in its activity")
        flow_rows.append({"analysis": name,
                          "sequential_mw": totals["Sequential"]["total"] * MW,
                          "combinational_mw": totals["Combinational"]["total"] * MW,
                          "clock_mw": totals["Clock"]["total"] * MW, "macro_mw": totals["Macro"]["total"] * MW,
                          "leakage_mw": totals["Total"]["leakage"] * MW,
                          "total_mw": totals["Total"]["total"] * MW})
    write_csv(os.path.join(arguments.out, "flow_beside_signoff.csv"), flow_rows,
              ["analysis", "sequential_mw", "combinational_mw", "clock_mw", "macro_mw", "leakage_mw", "total_mw"])

    # CHECKS
    with open(os.path.join(arguments.out, "checks.txt"), "w") as out:
        out.write("\n".join(checks.lines) + "\n")
    for line in checks.lines:
        if line.startswith("FAIL") or not arguments.quiet_passes:
            print(f"power 2.1: {line}")
    if checks.failed:
        print(f"power 2.1: FAIL, {checks.failed} checks failed")
        return 1
    print(f"power 2.1: PASS, {len(checks.lines)} checks, tables in {arguments.out}")
    return 0


def write_csv(path, rows, columns):
    with open(path, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=columns, lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.6g}" if isinstance(value, float) else value)
                             for key, value in row.items()})


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"power 2.1: FAIL, {error}")
        sys.exit(1)
