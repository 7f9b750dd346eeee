#!/usr/bin/env python3
import argparse
import collections
import csv
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_2_1 as base  # noqa: E402
from power_2_1 import MW, UW, CheckFailed, write_csv  # noqa: E402

LABEL = "power 3.0"


# INPUTS
def read_pins(path, names):
    # Pin to net of the named instances alone, for the enable logic's targets.
    text = open(path).read()
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s(),]*)\s*\)")
    pins = {}
    for match in statement.finditer(text):
        name = match[2][1:] if match[2].startswith("\\") else match[2]
        if name not in names:
            continue
        pins[name] = {}
        for pin, net in connection.findall(match[3]):
            net = net.strip()
            pins[name][pin] = net[1:] if net.startswith("\\") else net
    return pins


def read_reference(folder):
    tables = {}
    for name in ("groups", "units", "clock_tree_levels", "registers", "workload"):
        path = os.path.join(folder, name + ".csv")
        if not os.path.isfile(path):
            raise CheckFailed(f"{path}: the 2.1 table is missing")
        tables[name] = list(csv.DictReader(open(path)))
    return tables


def number(text):
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off run of the 3.0 layout")
    parser.add_argument("--instances", help="per-instance power table, if not the sign-off run's own")
    parser.add_argument("--netlist", required=True, help="flat netlist of the layout")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--clock-tree", required=True, help="clock tree trace of the layout")
    parser.add_argument("--clock-only", required=True, help="per-instance report with no data toggles")
    parser.add_argument("--flow", nargs="+", required=True, metavar="NAME=FOLDER",
                        help="flow reports to set beside the sign-off's totals")
    parser.add_argument("--probe", required=True, help="log of the RTL workload run with the power probe")
    parser.add_argument("--inputs", required=True, help="the tree, commit and run that the tables read")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--units", required=True)
    parser.add_argument("--reference", required=True, help="folder of the 2.1 record's tables")
    parser.add_argument("--macro-mw", type=float, default=1.5, help="the specification's power of each macro")
    parser.add_argument("--taps", type=int, default=9)
    parser.add_argument("--tolerance-mw", type=float, default=0.01)
    parser.add_argument("--inferred-gates", default=r"clockgate\$_\d+",
                        help="names of the clock gates that synthesis infers")
    parser.add_argument("--duty-tolerance", type=float, default=0.01,
                        help="largest difference between a gate's duty at gate level and on the RTL run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--quiet-passes", action="store_true", help="print only the checks that fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    checks = base.Checks()

    # READ
    source = json.load(open(arguments.inputs))
    report = json.load(open(os.path.join(arguments.signoff, "report.json")))
    figures = report["figures"]
    instances = base.read_instances(arguments.instances or os.path.join(arguments.signoff, "power", "instances.tsv"))
    activity = base.read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    tree = base.read_clock_tree(arguments.clock_tree)
    clock_only = base.read_report_instances(arguments.clock_only)
    directions = base.read_lef_directions(arguments.lef)
    cells, drivers, loads, outputs_of, inputs_of = base.read_netlist(arguments.netlist, directions)
    cycles = base.read_probe(arguments.probe)
    group_rows = list(csv.DictReader(open(arguments.groups)))
    units = base.read_units(arguments.units)
    reference = read_reference(arguments.reference)

    clock_rate = activity["clk"][0]
    period_ns = 1.0 / (clock_rate / 2.0) * 1e9
    cycle_count = len(cycles)
    workload_cycles = figures["workload_ns"] / period_ns
    checks.expect("workload length", abs(cycle_count - workload_cycles) < 1.0,
                  f"RTL run {cycle_count} cycles, gate-level workload {workload_cycles:.1f} cycles")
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

    def total(names, field="total"):
        return sum(instances[name][field] for name in names)

    # GATED GROUPS AND THEIR GATES
    # A gate of the bank belongs to the group whose gate pattern it matches. The configuration clock gate
    # and the macros' gates stay with the tree, as in release 2.1.
    gated_rows = [row for row in group_rows if row["gates"]]
    gate_group = {}
    for row in gated_rows:
        pattern = base.register_pattern(row["gates"])
        for name in gates:
            if pattern.match(name):
                gate_group.setdefault(name, []).append(row["group"])
    doubled = [name for name, found in gate_group.items() if len(found) > 1]
    checks.expect("every bank gate in one group", not doubled,
                  f"{len(gate_group)} gates in the gated groups, {len(doubled)} in two"
                  + (f", first {doubled[0]}" if doubled else ""))
    gate_group = {name: found[0] for name, found in gate_group.items()}
    bank_gates = set(gate_group)
    inferred = re.compile("^(" + arguments.inferred_gates + ")$")
    inferred_gates = {name for name in gates - bank_gates if inferred.match(name)}
    other_gates = gates - bank_gates - inferred_gates
    stray = [name for name in other_gates
             if name != "u_cfg_clock_gate.u_cell" and not re.match(r"u_snapshot\.g_macro\[\d+\]\.", name)]
    checks.expect("every clock gate placed", not stray,
                  f"{len(bank_gates)} bank gates, {len(inferred_gates)} inferred by synthesis, "
                  f"{len(other_gates)} configuration and macro gates, {len(stray)} in no group"
                  + (f", first {stray[0]}" if stray else ""))
    gated_layout = bool(bank_gates)
    for name in inferred_gates:
        gate_group[name] = "inferred gates"

    # The gate above a cell: the nearest clock gate on the way up to the root, through buffers alone.
    above = {}

    def gate_above(name):
        if name in above:
            return above[name]
        row = tree.get(name)
        driver = drivers.get(row["net"]) if row else None
        if driver is None or driver not in tree:
            result = None
        elif driver in gates:
            result = driver
        else:
            result = gate_above(driver)
        above[name] = result
        return result

    sys.setrecursionlimit(100000)
    branch_of = {}
    for name in tree:
        gate = gate_above(name)
        branch_of[name] = gate_group.get(gate) if gate else None
    below_gates = {name for name in tree_cells if branch_of[name]}

    # POWER BY GROUP
    spec_macro_w = arguments.macro_mw * 1e-3 * len(macros)
    register_clock = {name: clock_only[name]["total"] for name in flops if name in clock_only}
    checks.expect("clock part of every register", len(register_clock) == len(flops),
                  f"{len(register_clock)} of {len(flops)} registers in the no-data report")

    # The enable logic: the cells whose every output reaches only the bank gates' enables and the flag
    # registers' data inputs, found backwards from those pins up to registers.
    flag_row = next((row for row in group_rows if row["gated_only"]), None)
    flag_pattern = base.register_pattern(flag_row["registers"]) if flag_row else None
    flag_registers = {name for name in flops if flag_pattern and flag_pattern.match(name)}
    target_pins = read_pins(arguments.netlist, bank_gates | flag_registers)
    target_nets = {pins.get("ENA") for name, pins in target_pins.items() if name in bank_gates}
    target_nets |= {pins.get("D") for name, pins in target_pins.items() if name in flag_registers}
    target_nets.discard(None)
    cone = set()
    waiting = [drivers[net] for net in target_nets if net in drivers]
    while waiting:
        name = waiting.pop()
        if name in cone or name in flops or name in macros or name in gates or name in tree_cells:
            continue
        cone.add(name)
        waiting += [drivers[net] for net in inputs_of.get(name, []) if net in drivers]
    enable_logic = set(cone)
    targets = bank_gates | flag_registers

    def serves_enables(name):
        nets = outputs_of.get(name, [])
        for net in nets:
            for load in loads.get(net, []):
                if load in enable_logic or (net in target_nets and load in targets):
                    continue
                return False
        return bool(nets)

    changed = True
    while changed:
        leaving = {name for name in enable_logic if not serves_enables(name)}
        enable_logic -= leaving
        changed = bool(leaving)
    if gated_layout:
        found = sum(1 for name in bank_gates if target_pins.get(name, {}).get("ENA")) \
            + sum(1 for name in flag_registers if target_pins.get(name, {}).get("D"))
        checks.expect("enable logic", bool(enable_logic) and found == len(bank_gates) + len(flag_registers),
                      f"{len(enable_logic)} cells of {len(cone)} in the enables' cone, {found} of "
                      f"{len(bank_gates) + len(flag_registers)} pins found ({len(bank_gates)} gates' enables, "
                      f"{len(flag_registers)} flags' data inputs)")

    group_table = []

    def add_group(name, members, extra_total=0.0, note=""):
        group_table.append({
            "group": name, "instances": len(members),
            "internal_mw": total(members, "internal") * MW, "switching_mw": total(members, "switching") * MW,
            "leakage_mw": total(members, "leakage") * MW, "total_mw": (total(members) + extra_total) * MW,
            "note": note})

    add_group("macros, own Liberty power", macros, note="eight register file macros, typical view only")
    group_table.append({"group": "macros, the specification's share", "instances": len(macros),
                        "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": spec_macro_w * MW,
                        "note": f"{arguments.macro_mw} mW a macro, added by the sign-off"})
    ungated_tree = tree_cells - below_gates
    for clock in ("clk", "cfg_clk"):
        add_group(f"clock tree {clock}", [name for name in ungated_tree if tree[name]["clock"] == clock],
                  note="buffers above the gates and the macros' gated buffers" if clock == "clk" else "")
    add_group("clock gates, configuration and macros", other_gates)
    add_group("clock gates of the bank", bank_gates)
    add_group("clock gates inferred by synthesis", inferred_gates)
    add_group("clock tree below the bank gates", {name for name in below_gates
                                                  if branch_of[name] != "inferred gates"})
    add_group("clock tree below the inferred gates", {name for name in below_gates
                                                      if branch_of[name] == "inferred gates"})
    clock_part = sum(register_clock.values())
    register_total = total(flops)
    group_table.append({"group": "registers, clock part", "instances": len(flops), "internal_mw": "",
                        "switching_mw": "", "leakage_mw": "", "total_mw": clock_part * MW,
                        "note": "each register's power with no toggle on its data pins and output"})
    group_table.append({"group": "registers, data part", "instances": len(flops), "internal_mw": "",
                        "switching_mw": "", "leakage_mw": "", "total_mw": (register_total - clock_part) * MW,
                        "note": "the rest of each register's power"})
    combinational = set(instances) - macros - tree_cells - gates - flops - physical
    add_group("enable logic of the bank gates", enable_logic, note="compare and merge cells, without the flags")
    add_group("combinational, other", combinational - enable_logic, note="logic, repair, hold, port and spare gates")
    add_group("physical cells", physical, note="fill, decap and tap cells")
    group_sum = sum(row["total_mw"] for row in group_table)
    power_mw = figures["power_mw"]
    checks.expect("groups add up", abs(group_sum - power_mw) <= arguments.tolerance_mw,
                  f"{group_sum:.4f} mW against the sign-off's power_mw {power_mw:.4f} "
                  f"(tolerance {arguments.tolerance_mw} mW)")
    comparisons = [
        ("clock_power_mw", total(tree_cells | gates) * MW, "clock tree and clock gates"),
        ("sequential_power_mw", register_total * MW, "registers"),
        ("combinational_power_mw", total(combinational | physical) * MW, "combinational and physical"),
        ("macro_power_mw", total(macros) * MW + spec_macro_w * MW, "macros"),
        ("leakage_power_mw", total(instances, "leakage") * MW, "leakage of every instance"),
    ]
    for figure, value, what in comparisons:
        checks.expect(f"sign-off {figure}", abs(value - figures[figure]) <= arguments.tolerance_mw,
                      f"{what} {value:.4f} mW against {figures[figure]:.4f} mW")

    # The same groups in release 2.1.
    old = {row["group"]: number(row["total_mw"]) for row in reference["groups"]}
    old_count = {row["group"]: int(row["instances"]) for row in reference["groups"]}

    def old_sum(prefix):
        names = [name for name in old if name.startswith(prefix)]
        return sum(old[name] for name in names), sum(old_count[name] for name in names)

    mapping = {
        "macros, own Liberty power": old_sum("macros, own"),
        "macros, the specification's share": old_sum("macros, the spec"),
        "clock tree clk": old_sum("clock tree clk "),
        "clock tree cfg_clk": old_sum("clock tree cfg_clk "),
        "clock gates, configuration and macros": old_sum("clock gates"),
        "clock gates of the bank": (0.0, 0),
        "clock gates inferred by synthesis": (0.0, 0),
        "clock tree below the bank gates": (0.0, 0),
        "clock tree below the inferred gates": (0.0, 0),
        "registers, clock part": old_sum("registers, clock"),
        "registers, data part": old_sum("registers, data"),
        "enable logic of the bank gates": (0.0, 0),
        "combinational, other": old_sum("combinational"),
        "physical cells": old_sum("physical"),
    }
    for row in group_table:
        row["total_mw_2_1"], row["instances_2_1"] = mapping[row["group"]]
    old_total = sum(value for value, _ in mapping.values())
    checks.expect("2.1 groups", abs(old_total - sum(old.values())) <= arguments.tolerance_mw,
                  f"the 2.1 groups taken add up to {old_total:.4f} of {sum(old.values()):.4f} mW")
    write_csv(os.path.join(arguments.out, "groups.csv"), group_table,
              ["group", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "instances_2_1",
               "total_mw_2_1", "note"])

    # CLOCK TREE BY LEVEL
    # The tree above the bank gates by level, beside release 2.1's; the levels below a gate count with its
    # group in the gated table.
    old_levels = {(row["clock"], int(row["level"])): row for row in reference["clock_tree_levels"]}
    level_rows = []
    keys = {(row["clock"], row["level"]) for name, row in tree.items() if not branch_of[name]}
    for clock, level in sorted(keys | set(old_levels)):
        members = [name for name, row in tree.items()
                   if row["clock"] == clock and row["level"] == level and not branch_of[name]]
        roles = collections.Counter(tree[name]["role"] for name in members)
        buffers = [name for name in members if name in tree_cells]
        previous = old_levels.get((clock, level), {})
        level_rows.append({
            "clock": clock, "level": level, "buffers": len(buffers),
            "gates": sum(1 for name in members if name in other_gates),
            "bank_gates": sum(1 for name in members if name in bank_gates),
            "inferred_gates": sum(1 for name in members if name in inferred_gates),
            "registers": roles["flop"], "macro_pins": roles["macro"],
            "buffer_mw": total(buffers) * MW, "buffer_switching_mw": total(buffers, "switching") * MW,
            "buffers_2_1": previous.get("buffers", ""), "gates_2_1": previous.get("gates", ""),
            "registers_2_1": previous.get("registers", ""), "buffer_mw_2_1": number(previous.get("buffer_mw"))})
    write_csv(os.path.join(arguments.out, "clock_tree_levels.csv"), level_rows,
              ["clock", "level", "buffers", "gates", "bank_gates", "inferred_gates", "registers", "macro_pins",
               "buffer_mw",
               "buffer_switching_mw", "buffers_2_1", "gates_2_1", "registers_2_1", "buffer_mw_2_1"])

    below_rows = []
    for group in [row["group"] for row in gated_rows] + ["inferred gates"]:
        members = [name for name in tree if branch_of[name] == group]
        for level in sorted({tree[name]["level"] for name in members}):
            at_level = [name for name in members if tree[name]["level"] == level]
            buffers = [name for name in at_level if name in tree_cells]
            below_rows.append({"group": group, "level": level, "buffers": len(buffers),
                               "registers": sum(1 for name in at_level if name in flops),
                               "buffer_mw": total(buffers) * MW})
    write_csv(os.path.join(arguments.out, "gated_tree_levels.csv"), below_rows,
              ["group", "level", "buffers", "registers", "buffer_mw"])

    # POWER BY UNIT
    unit_of, connected, by_fanin, ambiguous, prefix_counts = base.assign_units(
        instances, tree_cells, units, cells, drivers, loads, outputs_of, inputs_of)
    checks.expect("unit prefixes", not ambiguous,
                  f"{len(ambiguous)} instances match no prefix or more than one"
                  + (f", first {ambiguous[0]}" if ambiguous else ""))
    unassigned = [name for name in instances if name not in unit_of]
    checks.expect("every instance in one unit", not unassigned and len(unit_of) == len(instances),
                  f"{len(unit_of)} of {len(instances)} instances placed, {len(connected)} by connection "
                  f"({by_fanin} by their inputs)" + (f", first left out {unassigned[0]}" if unassigned else ""))
    old_units = {row["unit"]: row for row in reference["units"]}
    unit_rows = []
    unit_names = sorted(set(unit_of.values()), key=lambda unit: (not unit.startswith("symbol path"), unit))
    for unit in unit_names:
        members = [name for name, value in unit_of.items() if value == unit]
        registers = [name for name in members if name in flops]
        extra = spec_macro_w if unit == "snapshot" else 0.0
        previous = old_units.get(unit, {})
        unit_rows.append({
            "unit": unit, "instances": len(members), "registers": len(registers),
            "register_mw": total(registers) * MW,
            "register_clock_mw": sum(register_clock.get(name, 0.0) for name in registers) * MW,
            "total_mw": (total(members) + extra) * MW,
            "instances_2_1": previous.get("instances", ""), "register_mw_2_1": number(previous.get("register_mw")),
            "total_mw_2_1": number(previous.get("total_mw"))})
    unit_sum = sum(row["total_mw"] for row in unit_rows)
    checks.expect("units add up", abs(unit_sum - power_mw) <= arguments.tolerance_mw,
                  f"{unit_sum:.4f} mW against {power_mw:.4f} mW")
    write_csv(os.path.join(arguments.out, "units.csv"), unit_rows,
              ["unit", "instances", "registers", "register_mw", "register_clock_mw", "total_mw", "instances_2_1",
               "register_mw_2_1", "total_mw_2_1"])

    # WORKLOAD
    entries = 3
    series = base.derive_series(cycles, arguments.taps, entries)
    for index, scope in enumerate(series["scopes"]):
        scope["entry_change_any"] = int(any(series["entry_change"][index]))

    def seen(name):
        return [int(cycle[name] == "1") for cycle in cycles]

    sweep = seen("sweep_busy")
    capture = seen("capture_busy")
    shape = [
        ("cycles", cycle_count),
        ("sweep busy", sum(sweep)),
        ("capture busy", sum(capture)),
        ("neither busy", sum(1 for a, b in zip(sweep, capture) if not a and not b)),
        ("core reset", sum(seen("rst"))),
        ("update enable", sum(seen("update_enable"))),
        ("coefficient writes", sum(seen("weight_write")) + sum(seen("table_write"))),
    ]
    old_shape = {row["measure"]: row["cycles"] for row in reference["workload"]}
    write_csv(os.path.join(arguments.out, "workload.csv"),
              [{"measure": name, "cycles": value, "fraction": value / cycle_count,
                "cycles_2_1": old_shape.get(name, "")} for name, value in shape],
              ["measure", "cycles", "fraction", "cycles_2_1"])

    # REGISTER GROUPS
    old_registers = {row["group"]: row for row in reference["registers"]}
    leaf_share = {}
    for name in tree_cells:
        sinks = [load for net in outputs_of.get(name, []) for load in loads.get(net, []) if load in flops]
        for sink in sinks:
            leaf_share[sink] = instances[name]["switching"] / len(sinks)

    def gate_duty(names):
        # Pulses per core cycle of each gate's output, from the sign-off's activity: two toggles a pulse
        # against the root clock's two a cycle.
        rates = [activity.get(name + ".GCLK") for name in names]
        if not names or any(rate is None for rate in rates):
            return None
        return sum(rate[0] for rate in rates) / clock_rate / len(names)

    # A register's clock duty is the pulses per cycle of its own clock at its nearest bank or inferred
    # gate, and 1 where it has none.
    cfg_rate = activity.get("u_cfg_clock_gate.u_cell.GCLK", (clock_rate / 2.0, 0.0))[0]

    def clock_duty(name):
        gate = gate_above(name)
        if gate not in gate_group:
            return 1.0
        rate = activity.get(gate + ".GCLK")
        if rate is None:
            return None
        return rate[0] / (clock_rate if tree[name]["clock"] == "clk" else cfg_rate)

    member_of = {}
    register_rows = []
    gated_table = []
    for row in group_rows:
        pattern = base.register_pattern(row["registers"])
        members = [name for name in flops if pattern.match(name)]
        for name in members:
            member_of.setdefault(name, []).append(row["group"])
        if row["gated_only"] and not gated_layout:
            checks.expect(f"group {row['group']}", not members, f"{len(members)} registers in a layout without gates")
            continue
        checks.expect(f"group {row['group']}", bool(members), f"{len(members)} registers")
        if not members:
            continue
        clock = row["clock"]
        wrong_clock = [name for name in members if tree[name]["clock"] != clock]
        checks.expect(f"clock of {row['group']}", not wrong_clock,
                      f"{len(wrong_clock)} registers on another clock than {clock}")
        elements = int(row["elements"])
        load = base.duty(row["load_enable"], elements if "k" in row["load_enable"] else 1, series, clock)
        rates = []
        for name in members:
            rate = activity.get(name + ".QN")
            if rate is None:
                checks.expect(f"toggle rate of {name}", False, "no activity on QN")
                continue
            rates.append(rate[0] / (clock_rate / 2.0))
        power = total(members)
        clock_w = sum(register_clock[name] for name in members)
        previous = old_registers.get(row["group"], {})
        group_gates = sorted(name for name, group in gate_group.items() if group == row["group"])
        duty = gate_duty(group_gates)
        duties = [clock_duty(name) for name in members]
        gated_members = [name for name in members if gate_above(name) in gate_group]
        checks.expect(f"clock duty of {row['group']}", None not in duties,
                      f"{len(gated_members)} of {len(members)} registers gated, each gate with activity"
                      if None not in duties else "a gate above the group has no activity")
        register_rows.append({
            "group": row["group"], "unit": row["unit"], "clock": clock, "registers": len(members),
            "mw": power * MW, "clock_part_mw": clock_w * MW, "data_part_mw": (power - clock_w) * MW,
            "load_duty": "" if load is None else load, "gate_duty": "" if duty is None else duty,
            "gated_registers": len(gated_members),
            "clock_duty": sum(duties) / len(duties) if None not in duties else "",
            "toggle_rate": sum(rates) / len(rates) if rates else "",
            "registers_2_1": previous.get("registers", ""), "mw_2_1": number(previous.get("mw")),
            "clock_part_mw_2_1": number(previous.get("clock_part_mw")),
            "load_duty_2_1": number(previous.get("load_duty")), "toggle_rate_2_1": number(previous.get("toggle_rate"))})

        if not row["gates"] or not gated_layout:
            continue

        # GATED GROUP
        checks.expect(f"gates of {row['group']}", len(group_gates) == elements,
                      f"{len(group_gates)} gates for {elements} enables")
        checks.expect(f"gate activity of {row['group']}", duty is not None,
                      "every gate's output has activity" if duty is not None else "a gate's output has no activity")
        behind = [name for name in members if gate_above(name) not in group_gates]
        checks.expect(f"registers behind the gates of {row['group']}", not behind,
                      f"{len(members) - len(behind)} of {len(members)} registers below the group's gates"
                      + (f", first outside {behind[0]}" if behind else ""))
        if duty is not None and load is not None:
            checks.expect(f"duty of {row['group']}", abs(duty - load) <= arguments.duty_tolerance,
                          f"gate level {duty:.4f}, RTL run {load:.4f} pulses a cycle "
                          f"(tolerance {arguments.duty_tolerance})")
        bound = number(previous.get(row["bound"]))
        gateable_2_1 = number(previous.get("gateable_mw"))
        checks.expect(f"2.1 bound of {row['group']}", bound is not None and gateable_2_1 is not None,
                      f"{row['bound']} {previous.get(row['bound'], 'missing')}, gateable "
                      f"{previous.get('gateable_mw', 'missing')} in the 2.1 register table")
        buffers = [name for name in below_gates if branch_of[name] == row["group"]]
        leaf_2_1 = (gateable_2_1 or 0.0) - (number(previous.get("clock_part_mw")) or 0.0)
        cost_2_1 = (number(previous.get("mw")) or 0.0) + leaf_2_1
        cost = (power + total(group_gates) + total(buffers)) * MW
        gated_table.append({
            "group": row["group"], "gates": len(group_gates), "gate_cells": " ".join(sorted(
                {instances[name]["cell"] for name in group_gates})),
            "registers": len(members), "gate_duty": duty, "load_duty": load,
            "register_mw": power * MW, "clock_part_mw": clock_w * MW, "gate_mw": total(group_gates) * MW,
            "buffers_below": len(buffers), "buffers_below_mw": total(buffers) * MW,
            "cost_mw": cost, "register_mw_2_1": number(previous.get("mw")), "leaf_share_mw_2_1": leaf_2_1,
            "cost_mw_2_1": cost_2_1, "saving_mw": cost_2_1 - cost, "bound_mw": bound,
            "bound_duty_2_1": number(previous.get("tap_duty"))})
    doubled = [name for name, found in member_of.items() if len(found) > 1]
    missing = [name for name in flops if name not in member_of]
    checks.expect("every register in one group", not doubled and not missing,
                  f"{len(doubled)} in two groups, {len(missing)} in none"
                  + (f", first {(doubled + missing)[0]}" if doubled or missing else ""))
    write_csv(os.path.join(arguments.out, "registers.csv"), register_rows,
              ["group", "unit", "clock", "registers", "mw", "clock_part_mw", "data_part_mw", "load_duty", "gate_duty",
               "gated_registers", "clock_duty", "toggle_rate", "registers_2_1", "mw_2_1", "clock_part_mw_2_1", "load_duty_2_1", "toggle_rate_2_1"])

    if gated_layout:
        flags = [name for name in flag_registers]
        enable_mw = (total(enable_logic) + total(flags)) * MW
        gated_table.append({
            "group": "enable logic and flags", "gates": "", "gate_cells": "", "registers": len(flags),
            "gate_duty": "", "load_duty": "", "register_mw": total(flags) * MW,
            "clock_part_mw": sum(register_clock[name] for name in flags) * MW, "gate_mw": "",
            "buffers_below": "", "buffers_below_mw": "", "cost_mw": enable_mw,
            "register_mw_2_1": 0.0, "leaf_share_mw_2_1": 0.0, "cost_mw_2_1": 0.0, "saving_mw": -enable_mw,
            "bound_mw": "", "bound_duty_2_1": "", "enable_cells": len(enable_logic),
            "enable_cells_mw": total(enable_logic) * MW})
        sums = {key: sum(row[key] for row in gated_table if isinstance(row[key], (int, float)))
                for key in ("gates", "registers", "register_mw", "clock_part_mw", "gate_mw", "buffers_below",
                            "buffers_below_mw", "cost_mw", "register_mw_2_1", "leaf_share_mw_2_1", "cost_mw_2_1",
                            "saving_mw", "bound_mw")}
        gated_table.append({"group": "all", "gate_cells": "", "gate_duty": "", "load_duty": "",
                            "bound_duty_2_1": "", **sums})
    write_csv(os.path.join(arguments.out, "gated.csv"), gated_table,
              ["group", "gates", "gate_cells", "registers", "gate_duty", "load_duty", "register_mw", "clock_part_mw",
               "gate_mw", "buffers_below", "buffers_below_mw", "cost_mw", "register_mw_2_1", "leaf_share_mw_2_1",
               "cost_mw_2_1", "saving_mw", "bound_mw", "bound_duty_2_1", "enable_cells", "enable_cells_mw"])

    served = collections.defaultdict(collections.Counter)
    for name in flops:
        gate = gate_above(name)
        if gate in inferred_gates:
            served[gate].update(member_of.get(name, ["none"]))
    gate_rows = []
    for name in sorted(gates):
        rate = activity.get(name + ".GCLK")
        fanout = [load for net in outputs_of.get(name, []) for load in loads.get(net, [])]
        gate_rows.append({
            "gate": name, "group": gate_group.get(name, "configuration or macro"),
            "serves": " ".join(sorted(served[name])) if name in served else "",
            "cell": instances[name]["cell"],
            "level": tree[name]["level"], "duty": rate[0] / clock_rate if rate else "",
            "loads": len(fanout), "register_loads": sum(1 for load in fanout if load in flops),
            "mw": instances[name]["total"] * MW})
    write_csv(os.path.join(arguments.out, "gates.csv"), gate_rows,
              ["gate", "group", "serves", "cell", "level", "duty", "loads", "register_loads", "mw"])

    # POWER BY CLOCK
    clock_rows = []
    for clock in ("clk", "cfg_clk"):
        members = [name for name in flops if tree[name]["clock"] == clock]
        by_cell = collections.defaultdict(list)
        for name in members:
            kind = "gated" if branch_of.get(name) else "free-running"
            by_cell[(instances[name]["cell"], kind)].append(register_clock[name])
        for (cell, kind), values in sorted(by_cell.items(), key=lambda item: (-len(item[1]), item[0])):
            clock_rows.append({"clock": clock, "cell": cell, "clock_kind": kind, "registers": len(values),
                               "clock_only_uw": sum(values) / len(values) * UW, "clock_part_mw": sum(values) * MW})
    write_csv(os.path.join(arguments.out, "clocks.csv"), clock_rows,
              ["clock", "cell", "clock_kind", "registers", "clock_only_uw", "clock_part_mw"])

    # FLOW ANALYSIS BESIDE THE SIGN-OFF
    flow_rows = [{"analysis": "sign-off", "sequential_mw": figures["sequential_power_mw"],
                  "combinational_mw": figures["combinational_power_mw"], "clock_mw": figures["clock_power_mw"],
                  "macro_mw": figures["macro_power_mw"] - spec_macro_w * MW,
                  "leakage_mw": figures["leakage_power_mw"], "total_mw": figures["power_mw"] - spec_macro_w * MW}]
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
                          "leakage_mw": totals["Total"]["leakage"] * MW, "total_mw": totals["Total"]["total"] * MW})
    write_csv(os.path.join(arguments.out, "flow_beside_signoff.csv"), flow_rows,
              ["analysis", "sequential_mw", "combinational_mw", "clock_mw", "macro_mw", "leakage_mw", "total_mw"])

    # SOURCE
    summary = {
        "tree_commit": source.get("commit"), "tree_changed": source.get("changed"), "run": source.get("run"),
        "verdict": report.get("verdict"), "checks": source.get("checks"),
        "power_mw": power_mw, "power_mw_2_1": sum(old.values()),
        "setup_slack_ns": figures.get("setup_slack_ns"), "hold_slack_ns": figures.get("hold_slack_ns"),
        "cells": len(logic_instances), "registers": len(flops), "clock_gates": len(gates),
        "bank_gates": len(bank_gates), "inferred_gates": len(inferred_gates), "period_ns": period_ns,
        "cycles": cycle_count}
    with open(os.path.join(arguments.out, "summary.json"), "w") as out:
        json.dump(summary, out, indent=1)

    # CHECKS
    with open(os.path.join(arguments.out, "checks.txt"), "w") as out:
        out.write("\n".join(checks.lines) + "\n")
    for line in checks.lines:
        if line.startswith("FAIL") or not arguments.quiet_passes:
            print(f"{LABEL}: {line}")
    if checks.failed:
        print(f"{LABEL}: FAIL, {checks.failed} checks failed")
        return 1
    print(f"{LABEL}: PASS, {len(checks.lines)} checks, tables in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckFailed as error:
        print(f"{LABEL}: FAIL, {error}")
        sys.exit(1)
