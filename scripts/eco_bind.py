#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from check_spares import GATES, REACH, SPARE, THRESHOLD, Unparsed, read_def, read_lefs, route_shapes, transform

# SPARE KINDS
# The islands hold two strengths of inverter and buffer, so those kinds take either cell.
KIND_CELLS = defaultdict(set)
for slot, cell in GATES.items():
    KIND_CELLS[slot.rsplit("_", 1)[0]].add(cell + THRESHOLD)

# Held wires on these layers over a bound spare's pin, or within one minimum spacing of it, block the via
# or stub that joins the pin, so their nets are released for the route.
COVER_LAYERS = ("M1", "V1", "M2")
COVER_MARGIN_UM = 0.018
BUCKET = 2000
BINDING_FIELDS = ["gate", "kind", "island", "instance", "x_um", "y_um", "distance_um", "drives"]
PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


# PATCH

def read_patch(path):
    gates = {}
    registers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "gate" and len(words) >= 5:
            name, kind, output = words[1:4]
            if name in gates:
                raise Unparsed(f"{where}: gate {name} is given twice")
            if kind not in KIND_CELLS:
                raise Unparsed(f"{where}: gate {name} has kind {kind}, which no island holds")
            inputs = {}
            for connection in words[4:]:
                pin, equals, net = connection.partition("=")
                if not equals or not pin or not net or pin in inputs:
                    raise Unparsed(f"{where}: connection '{connection}' of gate {name}")
                inputs[pin] = net
            gates[name] = {"kind": kind, "output": output, "inputs": inputs, "where": where}
        elif words[0] == "register" and len(words) == 3:
            pin, equals, net = words[2].partition("=")
            if not equals or not pin or not net:
                raise Unparsed(f"{where}: connection '{words[2]}' of register {words[1]}")
            if (words[1], pin) in registers:
                raise Unparsed(f"{where}: pin {pin} of register {words[1]} is moved twice")
            registers[(words[1], pin)] = net
        else:
            raise Unparsed(f"{where}: '{line.strip()}' is neither a gate nor a register line")
    if not gates or not registers:
        raise Unparsed(f"{path}: no gates or no registers")
    return gates, registers


def check_patch(gates, registers, design, masters):
    # Pins of each kind, outputs new and used, inputs from the 2.0 nets or the patch, no loop.
    outputs = {gate["output"]: name for name, gate in gates.items()}
    if len(outputs) != len(gates):
        raise Unparsed("two gates drive one net")
    for net, name in outputs.items():
        if net in design["nets"]:
            raise Unparsed(f"gate {name} drives {net}, which the 2.0 layout already has")
    for name, gate in gates.items():
        for cell in KIND_CELLS[gate["kind"]]:
            pins = masters[cell]["pins"]
            wanted = {pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"}
            if set(gate["inputs"]) != wanted:
                raise Unparsed(f"{gate['where']}: gate {name} ({cell}) connects {sorted(gate['inputs'])}, "
                               f"the cell has inputs {sorted(wanted)}")
        for net in gate["inputs"].values():
            if net not in design["nets"] and net not in outputs:
                raise Unparsed(f"{gate['where']}: gate {name} reads {net}, which is neither a 2.0 net nor a gate's")
    used = {net for gate in gates.values() for net in gate["inputs"].values()} | set(registers.values())
    for net, name in outputs.items():
        if net not in used:
            raise Unparsed(f"gate {name} drives {net}, which nothing reads")
    pin_net = defaultdict(dict)
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_net[owner][pin] = net
    for (instance, pin), net in registers.items():
        if instance not in design["components"]:
            raise Unparsed(f"register {instance} is not in the 2.0 layout")
        if pin_net[instance].get(pin) is None:
            raise Unparsed(f"pin {pin} of register {instance} has no net in the 2.0 layout")
        if net not in outputs:
            raise Unparsed(f"register {instance} takes {net}, which no gate of the patch drives")
    order = []
    state = {}

    def visit(name, path):
        if state.get(name) == "done":
            return
        if state.get(name) == "open":
            raise Unparsed(f"the patch has a loop through {' '.join(path)}")
        state[name] = "open"
        for net in gates[name]["inputs"].values():
            if net in outputs:
                visit(outputs[net], path + [name])
        state[name] = "done"
        order.append(name)

    for name in gates:
        visit(name, [])
    return order, outputs, pin_net


def loads_of(gates, registers, outputs):
    # What each gate drives: other gates, or registers by instance.
    loads = defaultdict(list)
    for name, gate in gates.items():
        for net in gate["inputs"].values():
            if net in outputs:
                loads[outputs[net]].append(("gate", name))
    for (instance, _), net in registers.items():
        loads[outputs[net]].append(("register", instance))
    return loads


# SPARES

def centre(design, masters, name):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    x, y = component["at"]
    units = design["units"]
    return x / units + width / 2, y / units + height / 2


def spare_gates(design, masters, pin_net):
    # Every spare gate with its kind, island and place, and whether the 2.0 layout leaves it free: inputs
    # on its island's tie cell and the output driving nothing.
    drivers = defaultdict(list)
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner != "PIN" and masters[design["components"][owner]["master"]]["pins"].get(pin, {}).get(
                    "direction") == "OUTPUT":
                drivers[net].append(owner)
    spares = {}
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if not match:
            continue
        island, kind, _ = match.groups()
        if kind not in KIND_CELLS:
            continue
        master = masters[component["master"]]
        problems = []
        for pin, info in master["pins"].items():
            if info["use"] != "SIGNAL":
                continue
            net = pin_net[name].get(pin)
            if info["direction"] == "INPUT":
                if net is None or not any(owner.startswith(f"spare_{island}_tie_") for owner in drivers[net]):
                    problems.append(f"{pin} on {net or 'no net'}")
            elif net is not None and len(design["nets"][net]) > 1:
                problems.append(f"{pin} drives {net}")
        spares[name] = {"kind": kind, "island": island, "cell": component["master"],
                        "at": centre(design, masters, name), "used": problems}
    if not spares:
        raise Unparsed("the 2.0 layout holds no spare gate")
    return spares


# BINDING

def bind(order, gates, loads, places, spares):
    # Gates are bound from the registers back. Each takes the nearest free spare of its kind within reach of
    # everything it drives, cell centre to cell centre; where that leaves a gate further back without one,
    # the next nearest is tried.
    sequence = list(reversed(order))
    binding = {}
    taken = set()

    def candidates(name):
        targets = [places[target] if kind == "register" else spares[binding[target]]["at"]
                   for kind, target in loads[name]]
        found = []
        for spare, info in spares.items():
            if info["kind"] != gates[name]["kind"] or info["used"] or spare in taken:
                continue
            distance = max(math.dist(info["at"], target) for target in targets)
            if distance <= REACH:
                found.append((round(distance, 3), spare))
        return sorted(found)

    def search(index):
        if index == len(sequence):
            return True
        name = sequence[index]
        for distance, spare in candidates(name):
            binding[name] = spare
            taken.add(spare)
            if search(index + 1):
                return True
            taken.discard(spare)
            del binding[name]
        return False

    if not search(0):
        stuck = next((name for name in sequence if name not in binding), sequence[0])
        raise Unparsed(f"no free spare of kind {gates[stuck]['kind']} within {REACH:.0f} um of what gate "
                       f"{stuck} drives")
    return binding


def distances(name, binding, loads, places, spares):
    at = spares[binding[name]]["at"]
    return max(math.dist(at, places[target] if kind == "register" else spares[binding[target]]["at"])
               for kind, target in loads[name])


# RELEASED NETS

def released_nets(design, masters, widths, vias, binding, changed):
    units = design["units"]
    margin = round(COVER_MARGIN_UM * units)
    pins = []
    index = defaultdict(list)
    for spare in binding.values():
        component = design["components"][spare]
        master = masters[component["master"]]
        size = tuple(round(value * units) for value in master["size"])
        x, y = component["at"]
        for pin, info in master["pins"].items():
            if info["use"] != "SIGNAL":
                continue
            for layer, box in info["shapes"]:
                if layer != "M1":
                    continue
                x1, y1, x2, y2 = transform(tuple(round(value * units) for value in box), component["orient"], size)
                grown = (x + x1 - margin, y + y1 - margin, x + x2 + margin, y + y2 + margin)
                pins.append((f"{spare}/{pin}", grown))
                for bucket_x in range(grown[0] // BUCKET, grown[2] // BUCKET + 1):
                    for bucket_y in range(grown[1] // BUCKET, grown[3] // BUCKET + 1):
                        index[(bucket_x, bucket_y)].append(len(pins) - 1)
    released = defaultdict(set)
    shapes = 0
    for net, layer, box in route_shapes(design, widths, vias, COVER_LAYERS):
        shapes += 1
        if net in changed or net not in design["nets"]:
            continue
        for bucket_x in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for bucket_y in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                for entry in index.get((bucket_x, bucket_y), ()):
                    name, grown = pins[entry]
                    if box[0] < grown[2] and grown[0] < box[2] and box[1] < grown[3] and grown[1] < box[3]:
                        released[net].add(f"{name} {layer}")
    if shapes == 0:
        raise Unparsed("the 2.0 layout has no routing on M1, V1 or M2")
    return released, shapes


# OUTPUTS

def verilog_name(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def patched_netlist(path, gates, registers, binding, spares, old_nets, masters):
    text = Path(path).read_text()
    statement = r"^(\s*)(\S+)\s+{name}\s*\((.*?)\);"
    for name, gate in gates.items():
        spare = binding[name]
        match = re.search(statement.format(name=re.escape(verilog_name(spare))), text, re.M | re.S)
        if not match or match.group(2) != spares[spare]["cell"]:
            raise Unparsed(f"{path}: no instance {spare} of {spares[spare]['cell']}")
        output = next(pin for pin, info in masters[spares[spare]["cell"]]["pins"].items()
                      if info["direction"] == "OUTPUT")
        connections = [f".{pin}({verilog_name(net)})" for pin, net in sorted(gate["inputs"].items())]
        connections.append(f".{output}({verilog_name(gate['output'])})")
        text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {spare} (" + \
            ",\n    ".join(connections) + ");" + text[match.end():]
    for (instance, pin), net in registers.items():
        match = re.search(statement.format(name=re.escape(verilog_name(instance))), text, re.M | re.S)
        if not match:
            raise Unparsed(f"{path}: no register {instance}")
        old = f".{pin}({verilog_name(old_nets[(instance, pin)])})"
        body = match.group(3)
        if body.count(old) != 1:
            raise Unparsed(f"{path}: register {instance} does not connect {old}")
        body = body.replace(old, f".{pin}({verilog_name(net)})")
        text = text[:match.start(3)] + body + text[match.end(3):]
    declarations = list(re.finditer(r"^\s*wire\b[^;]*;\n", text, re.M))
    if not declarations:
        raise Unparsed(f"{path}: no wire declarations")
    new = "".join(f" wire {verilog_name(gate['output'])};\n" for gate in gates.values())
    at = declarations[-1].end()
    return text[:at] + new + text[at:]


def patch_tcl(gates, registers, binding, spares, old_nets, def_names, masters, pin_net):
    lines = ["# Written by scripts/eco_bind.py from the patch and its binding; odb only.",
             "set block [ord::get_db_block]", ""]

    def quoted(name):
        return "{" + def_names.get(name, name) + "}"

    lines += ["# NEW NETS"]
    for gate in gates.values():
        lines.append(f"if {{[odb::dbNet_create $block {quoted(gate['output'])}] eq \"NULL\"}} "
                     f"{{ error \"eco patch: cannot create net {gate['output']}\" }}")
    lines.append("")
    lines += ["proc eco_move {block instance pin old new} {",
              "    set inst [$block findInst $instance]",
              "    if {$inst eq \"NULL\"} { error \"eco patch: no instance $instance\" }",
              "    set iterm [$inst findITerm $pin]",
              "    if {$iterm eq \"NULL\"} { error \"eco patch: $instance has no pin $pin\" }",
              "    set net [$iterm getNet]",
              "    set was [expr {$net eq \"NULL\" ? \"\" : [$net getName]}]",
              "    if {$was ne $old} { error \"eco patch: $instance/$pin is on '$was', not on '$old'\" }",
              "    set target [$block findNet $new]",
              "    if {$target eq \"NULL\"} { error \"eco patch: no net $new\" }",
              "    if {$net ne \"NULL\"} { $iterm disconnect }",
              "    $iterm connect $target",
              "}", ""]
    for name, gate in gates.items():
        spare = binding[name]
        cell = spares[spare]["cell"]
        lines.append(f"# GATE {name} ({gate['kind']}) ON {spare}")
        for pin, net in sorted(gate["inputs"].items()):
            lines.append(f"eco_move $block {quoted(spare)} {pin} {quoted(pin_net[spare][pin])} {quoted(net)}")
        output = next(pin for pin, info in masters[cell]["pins"].items() if info["direction"] == "OUTPUT")
        lines.append(f"eco_move $block {quoted(spare)} {output} {{}} {quoted(gate['output'])}")
        lines.append("")
    lines.append("# REGISTERS")
    for (instance, pin), net in registers.items():
        lines.append(f"eco_move $block {quoted(instance)} {pin} {quoted(old_nets[(instance, pin)])} {quoted(net)}")
    lines.append("")
    lines.append(f"puts \"eco patch: {len(gates)} spare gates connected, {len(registers)} register pins moved\"")
    return "\n".join(lines) + "\n"


def def_names(path):
    # The layout's own spelling of each component and net name, escapes included, as odb keeps it.
    names = {}
    section = None
    with open(path) as channel:
        for line in channel:
            if line.startswith(("COMPONENTS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section and line.lstrip().startswith("- "):
                raw = line.split()[1]
                names[raw.replace("\\", "")] = raw
    return names


# CHECK OF A BINDING

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems, detail):
        print(f"{'FAIL' if problems else 'PASS'} {name}: {detail}"
              + (f"; {len(problems)} found, first {problems[:4]}" if problems else ""))
        if problems:
            self.failures += 1


def read_binding(path):
    with open(path) as channel:
        rows = list(csv.DictReader(line for line in channel if not line.startswith("#")))
    if not rows or list(rows[0].keys()) != BINDING_FIELDS:
        raise Unparsed(f"{path}: header is not {','.join(BINDING_FIELDS)}")
    return rows


def check_binding(rows, gates, registers, outputs, design, masters, pin_net, report):
    spares = spare_gates(design, masters, pin_net)
    places = {instance: centre(design, masters, instance) for instance, _ in registers}
    loads = loads_of(gates, registers, outputs)
    binding = {row["gate"]: row["instance"] for row in rows}

    missing = sorted(set(gates) - set(binding)) + [f"{name} is not in the patch" for name in binding if name not in gates]
    repeated = [name for name, count in Counter(row["gate"] for row in rows).items() if count > 1]
    report.check("gates bound once", missing + [f"{name} twice" for name in repeated],
                 f"{len(rows)} rows for the patch's {len(gates)} gates")

    foreign = [f"{row['gate']} on {row['instance']}" for row in rows if row["instance"] not in spares]
    report.check("spare instances", foreign, "every gate on a spare gate of the 2.0 layout")

    wrong = []
    for row in rows:
        spare = spares.get(row["instance"])
        gate = gates.get(row["gate"])
        if spare is None or gate is None:
            continue
        if row["kind"] != gate["kind"] or spare["kind"] != gate["kind"] or spare["cell"] not in KIND_CELLS[gate["kind"]]:
            wrong.append(f"{row['gate']} ({gate['kind']}) on {row['instance']} ({spare['cell']})")
    report.check("spare kinds", wrong, "each gate on a spare of its own kind")

    counts = Counter(row["instance"] for row in rows)
    report.check("spares used once", [f"{instance} by {count} gates" for instance, count in counts.items() if count > 1],
                 f"{len(counts)} spares for {len(rows)} gates")

    used = [f"{row['instance']}: {', '.join(spares[row['instance']]['used'])}" for row in rows
            if row["instance"] in spares and spares[row["instance"]]["used"]]
    report.check("spares free in 2.0", used, "inputs on the island's tie cell and the output driving nothing in 2.0")

    far = []
    worst = 0.0
    for row in rows:
        if row["instance"] not in spares or row["gate"] not in loads:
            continue
        at = spares[row["instance"]]["at"]
        for kind, target in loads[row["gate"]]:
            if kind == "register":
                where = places[target]
            elif binding.get(target) in spares:
                where = spares[binding[target]]["at"]
            else:
                continue
            distance = math.dist(at, where)
            worst = max(worst, distance)
            if distance > REACH:
                far.append(f"{row['gate']} on {row['instance']} {distance:.1f} um from {target}")
    report.check("reach", far, f"worst {worst:.1f} um from a gate's spare to what it drives, reach {REACH:.0f} um")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Binds the hand-written 2.1 patch to the 2.0 spares, or checks "
                                                 "a binding.")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the 2.0 layout")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--netlist", help="routed 2.0 netlist, for the patched copy")
    parser.add_argument("--out", help="folder for the binding, the odb script, the patched netlist and the net lists")
    parser.add_argument("--check", metavar="BINDING", help="check this binding instead of making one")
    args = parser.parse_args()
    if not args.check and not (args.netlist and args.out):
        parser.error("binding needs --netlist and --out")

    try:
        masters, widths, vias = read_lefs(args.lef)
        design = read_def(args.def_file, with_routing=not args.check)
        unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
        if unknown:
            raise Unparsed(f"masters without LEF: {' '.join(unknown[:5])}")
        gates, registers = read_patch(args.patch)
        order, outputs, pin_net = check_patch(gates, registers, design, masters)

        if args.check:
            report = Report()
            check_binding(read_binding(args.check), gates, registers, outputs, design, masters, pin_net, report)
            print(f"binding check: {report.failures} failures")
            sys.exit(1 if report.failures else 0)

        spares = spare_gates(design, masters, pin_net)
        places = {instance: centre(design, masters, instance) for instance, _ in registers}
        loads = loads_of(gates, registers, outputs)
        binding = bind(order, gates, loads, places, spares)
        old_nets = {(instance, pin): pin_net[instance][pin] for instance, pin in registers}

        # CHANGED NETS
        changed = {}
        for gate in gates.values():
            changed[gate["output"]] = "new"
        for net in old_nets.values():
            changed.setdefault(net, "register input moved")
        for name, gate in gates.items():
            spare = binding[name]
            for pin in gate["inputs"]:
                changed.setdefault(pin_net[spare][pin], "tie of a used island")
            for net in gate["inputs"].values():
                changed.setdefault(net, "tapped")
        released, shapes = released_nets(design, masters, widths, vias, binding, changed)

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        with open(out / "binding.csv", "w", newline="") as channel:
            writer = csv.writer(channel, lineterminator="\n")
            writer.writerow(BINDING_FIELDS)
            for name in gates:
                spare = binding[name]
                x, y = spares[spare]["at"]
                drives = " ".join(target for _, target in loads[name])
                writer.writerow([name, gates[name]["kind"], spares[spare]["island"], spare, f"{x:.3f}", f"{y:.3f}",
                                 f"{distances(name, binding, loads, places, spares):.2f}", drives])
        names = def_names(args.def_file)
        (out / "patch.tcl").write_text(patch_tcl(gates, registers, binding, spares, old_nets, names, masters, pin_net))
        (out / "nle.patched.v").write_text(patched_netlist(args.netlist, gates, registers, binding, spares, old_nets,
                                                           masters))
        (out / "changed_nets.txt").write_text("".join(f"{net}\n" for net in sorted(changed)))
        (out / "released_nets.txt").write_text("".join(f"{net}\n" for net in sorted(released)))
    except (Unparsed, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"eco bind: cannot bind: {type(error).__name__} {error}")
        sys.exit(2)

    # REPORT
    print("gate list by kind and island")
    by_kind = defaultdict(list)
    for name in gates:
        by_kind[gates[name]["kind"]].append(name)
    for kind in sorted(by_kind):
        islands = Counter(spares[binding[name]]["island"] for name in by_kind[kind])
        print(f"  {kind:6s} {len(by_kind[kind]):2d}  " + " ".join(f"{island}x{count}" for island, count in sorted(islands.items())))
    print("binding")
    for name in gates:
        spare = binding[name]
        print(f"  {name:28s} {gates[name]['kind']:6s} {spare:20s} {distances(name, binding, loads, places, spares):5.1f} um")
    print(f"changed nets {len(changed)} (" + ", ".join(f"{reason} {count}" for reason, count in
                                                    sorted(Counter(changed.values()).items())) + ")")
    print(f"released nets {len(released)}, held wires on {'/'.join(COVER_LAYERS)} within {COVER_MARGIN_UM} um of a "
          f"bound spare's pin; {shapes} routing shapes read")
    for net in sorted(released):
        print(f"  {net}: {', '.join(sorted(released[net]))}")


if __name__ == "__main__":
    main()
