#!/usr/bin/env python3
"""Functional ECO patch of the 1.0 synthesized netlist from the 1.1 synthesis."""
import argparse
import json
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;")

READ_DATA_BITS = 32
UPDATE_BITS = 12


# NETLIST
class Netlist:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.declarations = []
        self.instances = {}
        self.order = []
        self.ports = {}
        current = None
        with open(path) as handle:
            lines = handle.read().split("\n")
        index = 0
        while index < len(lines):
            line = lines[index]
            match = INSTANCE.match(line)
            if match and not line.strip().startswith(("module", "input", "output", "wire", "inout")):
                master, name = match.group(1), unescape(match.group(2))
                pins = {}
                index += 1
                while not lines[index].strip().startswith(");"):
                    connection = CONNECTION.match(lines[index])
                    if not connection:
                        raise SystemExit(f"eco_patch: {path}: unread line {index + 1}: {lines[index]!r}")
                    pins[connection.group(1)] = unescape(connection.group(2).strip())
                    index += 1
                self.instances[name] = [master, pins]
                self.order.append(name)
                index += 1
                continue
            declaration = DECLARATION.match(line)
            if declaration:
                kind, width, name = declaration.group(1), declaration.group(2), unescape(declaration.group(3))
                self.declarations.append(line)
                if kind != "wire":
                    bits = [name]
                    if width:
                        high, low = map(int, re.findall(r"\d+", width))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    for bit in bits:
                        self.ports[bit] = kind
            elif current is None and not line.strip().startswith("endmodule"):
                self.header.append(line)
            index += 1
        if not self.instances:
            raise SystemExit(f"eco_patch: {path}: no instances read")

    def nets(self, directions):
        drivers = {}
        sinks = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if directions.get(master, {}).get(pin) == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    sinks[net].append((name, pin))
        return drivers, sinks


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name


def escape(name):
    if name.startswith("{"):
        return name
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else "\\" + name + " "


def read_directions(lef_paths):
    directions = defaultdict(dict)
    for path in lef_paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


def read_registers(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 5:
                raise SystemExit(f"eco_patch: {path}: unread line {line!r}")
            if fields[1] == "kept":
                if fields[3] != "QN" or fields[4] != "inverted":
                    raise SystemExit(f"eco_patch: {path}: register {fields[0]} is not held at QN inverted")
                registers[fields[0]] = fields[2]
    return registers


# PATCH
class Patch:
    def __init__(self, old, new, directions, old_registers, new_registers):
        self.old = old
        self.new = new
        self.directions = directions
        self.old_drivers, self.old_sinks = old.nets(directions)
        self.new_drivers, self.new_sinks = new.nets(directions)
        self.old_registers = old_registers
        self.new_registers = new_registers
        self.added = []          # [name, master, {pin: netref}, unit]
        self.reconnected = []    # [instance, pin, netref]
        self.mapped = {}
        self.count = defaultdict(int)
        self.pairs = {new_registers[name]: old_registers[name] for name in new_registers if name in old_registers}
        for name, (master, _) in new.instances.items():
            if re.match(r"(ICG|fakeregfile)", master) and name in old.instances:
                self.pairs[name] = name

    def old_pin_net(self, instance, pin):
        return self.old.instances[instance][1][pin]

    # A net of the 1.1 netlist that 1.0 already carries: a port, the output of a register, clock gate or
    # macro that both keep, or the input of one whose next state the change leaves alone.
    def map_new_net(self, net, changed):
        if net in self.mapped:
            return self.mapped[net]
        if net in self.new.ports:
            return self.remember(net, {"net": net})
        driver = self.new_drivers.get(net)
        if driver:
            instance, pin = driver
            if instance in self.pairs:
                return self.remember(net, {"pin": f"{self.pairs[instance]}/{pin}"})
        for instance, pin in self.new_sinks.get(net, []):
            if instance in self.pairs and self.pairs[instance] not in changed:
                return self.remember(net, {"pin": f"{self.pairs[instance]}/{pin}"})
        return None

    def remember(self, net, reference):
        self.mapped[net] = reference
        return reference

    def is_anchor(self, instance):
        master = self.new.instances[instance][0]
        return bool(re.match(r"(DFF|SDF|ICG|fakeregfile)", master))

    # The fan-in cone of a new register, copied from the 1.1 netlist down to nets that 1.0 carries.
    def copy_cone(self, net, unit, changed):
        reference = self.map_new_net(net, changed)
        if reference:
            return reference
        driver = self.new_drivers.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} of the 1.1 netlist has no driver")
        instance, pin = driver
        master, pins = self.new.instances[instance]
        if self.is_anchor(instance):
            if instance in self.pairs:
                raise SystemExit(f"eco_patch: {instance} is in both netlists but {net} was not mapped")
            return self.remember(net, {"new": net})
        name = f"eco_{unit.removeprefix('u_')}_{self.count[unit]}"
        self.count[unit] += 1
        self.remember(net, {"new": net})
        connections = {}
        for other_pin, other_net in pins.items():
            if self.directions[master].get(other_pin) == "OUTPUT":
                connections[other_pin] = {"new": other_net}
                self.mapped[other_net] = {"new": other_net}
            else:
                connections[other_pin] = self.copy_cone(other_net, unit, changed)
        self.added.append([name, master, connections, unit, instance])
        return {"new": net}

    def gate(self, unit, master, **pins):
        name = f"eco_{unit.removeprefix('u_')}_{self.count[unit]}"
        self.count[unit] += 1
        output = f"{name}_y"
        connections = dict(pins)
        connections["Y"] = {"new": output}
        self.added.append([name, master, connections, unit, None])
        return {"new": output}


def register_output(patch, register):
    return {"pin": f"{patch.old_registers[register]}/QN"}


def new_register_output(patch, register):
    instance = patch.new_registers[register]
    return {"new": patch.new.instances[instance][1]["QN"]}


# Address decode of 0x018 and 0x01C from the address registers' inverted outputs: bits 11 to 5 and
# 1 to 0 clear, bits 4 and 3 set. Gives the decode's complement and the inverted bit 2.
def decode_monitor(patch, unit, address):
    inverted = [register_output(patch, f"{address}[{bit}]") for bit in range(12)]
    high = patch.gate(unit, "AND5x1_ASAP7_75t_R", A=inverted[11], B=inverted[10], C=inverted[9],
                      D=inverted[8], E=inverted[7])
    low = patch.gate(unit, "AND4x1_ASAP7_75t_R", A=inverted[6], B=inverted[5], C=inverted[1], D=inverted[0])
    set_bits = patch.gate(unit, "NOR2x1_ASAP7_75t_R", A=inverted[4], B=inverted[3])
    miss = patch.gate(unit, "NAND3x1_ASAP7_75t_R", A=high, B=low, C=set_bits)
    return miss, inverted[2]


def build(patch, changed_read_data, monitor_unit):
    changed = set(patch.old_registers[name] for name in changed_read_data)

    # NEW REGISTERS
    new_names = sorted(set(patch.new_registers) - set(patch.old_registers))
    gone = sorted(set(patch.old_registers) - set(patch.new_registers))
    if gone:
        raise SystemExit(f"eco_patch: registers of 1.0 missing from 1.1: {gone[:10]}")
    flops = []
    for register in new_names:
        instance = patch.new_registers[register]
        master, pins = patch.new.instances[instance]
        unit = register.split(".")[0] if "." in register else "nle"
        connections = {}
        for pin, net in pins.items():
            if patch.directions[master].get(pin) == "OUTPUT":
                connections[pin] = {"new": net}
                patch.mapped[net] = {"new": net}
        for pin, net in pins.items():
            if patch.directions[master].get(pin) != "OUTPUT":
                connections[pin] = patch.copy_cone(net, unit, changed)
        flops.append([instance, master, connections, unit, instance])
    patch.added.extend(flops)

    # READ DATA REGISTERS
    # The 1.0 multiplexer stays and gives zero at 0x018 and 0x01C; the two words are ORed in at the
    # registers' inputs while the read data loads.
    unit = "u_axi_slave"
    slave = "u_axi_slave"
    read_miss, inverted_bit2 = decode_monitor(patch, unit, f"{slave}.read_address")
    decided = patch.gate(unit, "INVx1_ASAP7_75t_R", A=register_output(patch, f"{slave}.read_decided"))
    waiting = patch.gate(unit, "INVx1_ASAP7_75t_R", A=register_output(patch, f"{slave}.read_window_waiting"))
    load = patch.gate(unit, "AO21x1_ASAP7_75t_R", A1=decided,
                      A2=register_output(patch, f"{slave}.read_decided_window"), B=waiting)
    base = patch.gate(unit, "INVx1_ASAP7_75t_R", A=read_miss)
    select_miss = patch.gate(unit, "NAND2x1_ASAP7_75t_R", A=load, B=base)
    select = patch.gate(unit, "INVx1_ASAP7_75t_R", A=select_miss)
    error_miss = patch.gate(unit, "NAND2x2_ASAP7_75t_R", A=select, B=inverted_bit2)
    updates_miss = patch.gate(unit, "OR2x2_ASAP7_75t_R", A=select_miss, B=inverted_bit2)
    for bit in range(READ_DATA_BITS):
        register = f"{slave}.s_axi_rdata[{bit}]"
        error = new_register_output(patch, f"{monitor_unit}.sweep_error[{bit}]")
        if bit < UPDATE_BITS:
            updates = new_register_output(patch, f"{monitor_unit}.sweep_updates[{bit}]")
            word = patch.gate(unit, "OAI22x1_ASAP7_75t_R", A1=error_miss, A2=error, B1=updates_miss, B2=updates)
        else:
            word = patch.gate(unit, "NOR2x1_ASAP7_75t_R", A=error_miss, B=error)
        instance = patch.old_registers[register]
        merged = patch.gate(unit, "OR2x2_ASAP7_75t_R", A={"pin": f"{instance}/D"}, B=word)
        patch.reconnected.append([instance, "D", merged])

    # RESPONSE DECODE
    # A read or write of 0x018 or 0x01C is decided OKAY, so the error registers load zero there.
    instance = patch.old_registers[f"{slave}.read_decided_error"]
    answer = patch.gate(unit, "OA21x2_ASAP7_75t_R", A1=register_output(patch, f"{slave}.read_issued"),
                        A2=read_miss, B={"pin": f"{instance}/D"})
    patch.reconnected.append([instance, "D", answer])
    write_miss, _ = decode_monitor(patch, unit, f"{slave}.write_address")
    instance = patch.old_registers[f"{slave}.write_response_error"]
    answer = patch.gate(unit, "OA21x2_ASAP7_75t_R", A1=register_output(patch, f"{slave}.write_issued"),
                        A2=write_miss, B={"pin": f"{instance}/D"})
    patch.reconnected.append([instance, "D", answer])
    return new_names


# OUTPUT
def tcl_word(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(key)} {tcl_word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if any(character in text for character in "{}\\\n"):
        raise SystemExit(f"eco_patch: {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def net_name(patch, reference, reconnect_map):
    if "net" in reference:
        return reference["net"]
    if "new" in reference:
        name = reference["new"]
        if name.startswith("eco_"):
            return name
        name = "eco_" + name.strip("_")
        if name in patch.old_net_names:
            raise SystemExit(f"eco_patch: new net {name} is already a net of 1.0")
        return name
    instance, pin = reference["pin"].rsplit("/", 1)
    return patch.old.instances[instance][1][pin]


def write_netlist(patch, path):
    reconnect = {(instance, pin): reference for instance, pin, reference in patch.reconnected}
    nets = set()
    body = []
    for name in patch.old.order:
        master, pins = patch.old.instances[name]
        body.append(f"  {master} {escape(name)} (")
        items = []
        for pin, net in pins.items():
            if (name, pin) in reconnect:
                net = net_name(patch, reconnect[(name, pin)], None)
                nets.add(net)
            items.append(f"    .{pin}({escape(net)})")
        body.append(",\n".join(items))
        body.append("  );")
    for name, master, connections, _, _ in patch.added:
        body.append(f"  {master} {escape(name)} (")
        items = []
        for pin, reference in connections.items():
            net = net_name(patch, reference, None)
            if "new" in reference:
                nets.add(net)
            items.append(f"    .{pin}({escape(net)})")
        body.append(",\n".join(items))
        body.append("  );")
    with open(path, "w") as handle:
        handle.write("\n".join(patch.old.header) + "\n")
        handle.write("\n".join(patch.old.declarations) + "\n")
        for net in sorted(nets):
            handle.write(f"  wire {escape(net)};\n")
        handle.write("\n".join(body) + "\nendmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="1.0 synthesized netlist")
    parser.add_argument("--old-registers", required=True)
    parser.add_argument("--new", required=True, help="1.1 synthesized netlist")
    parser.add_argument("--new-registers", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--json", required=True, help="patch for the layout")
    parser.add_argument("--tcl", required=True, help="the same patch as a Tcl dictionary")
    parser.add_argument("--netlist", required=True, help="patched 1.0 synthesized netlist")
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    patch = Patch(old, new, directions, read_registers(arguments.old_registers),
                  read_registers(arguments.new_registers))
    patch.old_net_names = set(old.ports) | {net for _, pins in old.instances.values() for net in pins.values()}
    new_registers = build(patch, [f"u_axi_slave.s_axi_rdata[{bit}]" for bit in range(READ_DATA_BITS)]
                          + ["u_axi_slave.read_decided_error", "u_axi_slave.write_response_error"],
                          "u_lms_engine")

    cells = []
    for name, master, connections, unit, source in patch.added:
        cells.append({"name": name, "master": master, "unit": unit, "source": source,
                      "pins": {pin: reference if "new" not in reference
                               else {"new": net_name(patch, reference, None)}
                               for pin, reference in connections.items()}})
    clock_sources = {}
    for register in new_registers:
        instance = patch.new_registers[register]
        clock = patch.new.instances[instance][1]["CLK"]
        clock_sources[instance] = clock
    peers = defaultdict(list)
    for name, (master, pins) in old.instances.items():
        if re.match(r"(DFF|SDF)", master) and pins.get("CLK") in set(clock_sources.values()):
            peers[pins["CLK"]].append(name)
    document = {
        "clock_peers": peers,
        "cells_added": cells,
        "reconnected": [{"instance": instance, "pin": pin, "net": net_name(patch, reference, None)}
                        for instance, pin, reference in patch.reconnected],
        "new_registers": new_registers,
        "clock_nets": clock_sources,
    }
    with open(arguments.json, "w") as handle:
        json.dump(document, handle, indent=1)
    with open(arguments.tcl, "w") as handle:
        handle.write(f"set patch {tcl_word(document)}\n")
    write_netlist(patch, arguments.netlist)
    by_unit = defaultdict(int)
    for cell in cells:
        by_unit[cell["unit"]] += 1
    flops = sum(1 for cell in cells if re.match(r"(DFF|SDF)", cell["master"]))
    print(f"eco_patch: {len(cells)} cells added ({flops} registers), {len(patch.reconnected)} pins reconnected; "
          + ", ".join(f"{unit} {count}" for unit, count in sorted(by_unit.items())))


if __name__ == "__main__":
    main()
