#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict

from check_spares import Report, Unparsed, centre, read_def, read_lefs

# TARGETS
# The plan's reach from a pair's centre to its bit's read data register.
REACH = 3.0
BITS = 16
KINDS = {"high": re.compile(r"^TIEHIx1_ASAP7_75t_(R|L)$"), "low": re.compile(r"^TIELOx1_ASAP7_75t_(R|L)$")}
TIE = re.compile(r"^u_regs\.g_revision\[(\d+)\]\.u_bit\.u_(high|low)$")
REGISTER = re.compile(r"^u_axi_slave\.s_axi_rdata\[(\d+)\]")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC|ICG)")
CONE_LIMIT = 200


def read_rows(path):
    rows = []
    pattern = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;", re.M)
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            x, y, orient, count, step = match.groups()
            rows.append((int(x), int(y), orient, int(x) + int(count) * int(step)))
    if not rows:
        raise Unparsed(f"{path}: no ROW lines")
    return rows


def output_pin(masters, master):
    outputs = [pin for pin, info in masters[master]["pins"].items() if info["direction"] == "OUTPUT"]
    if len(outputs) != 1:
        raise Unparsed(f"{master} has {len(outputs)} outputs")
    return outputs[0]


def cone(design, masters, pin_net, net):
    # Registers whose data pins the net reaches through logic, and whether the search stopped early.
    reached = set()
    frontier = [net]
    seen = {net}
    cells = 0
    while frontier:
        for owner, pin in design["nets"].get(frontier.pop(), []):
            if owner == "PIN":
                continue
            master = design["components"][owner]["master"]
            if masters[master]["pins"][pin]["direction"] != "INPUT":
                continue
            if SEQUENTIAL.match(master) or not masters[master]["class"].startswith("CORE"):
                reached.add((owner, pin))
                continue
            cells += 1
            if cells > CONE_LIMIT:
                return reached, False
            for output, info in masters[master]["pins"].items():
                following = pin_net[owner].get(output)
                if info["direction"] == "OUTPUT" and following and following not in seen:
                    seen.add(following)
                    frontier.append(following)
    return reached, True


def check(design, masters, rows, value, report):
    units = design["units"]
    ties = defaultdict(dict)
    registers = defaultdict(list)
    for name, component in design["components"].items():
        match = TIE.match(name)
        if match:
            ties[int(match.group(1))][match.group(2)] = name
        match = REGISTER.match(name)
        if match and SEQUENTIAL.match(component["master"]):
            registers[int(match.group(1))].append(name)
    pin_net = defaultdict(dict)
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner != "PIN":
                pin_net[owner][pin] = net

    # PRESENCE
    missing = [f"bit {bit} u_{side}" for bit in range(BITS) for side in ("high", "low") if side not in ties[bit]]
    missing += [f"bit {bit} u_{side}" for bit in ties if bit >= BITS for side in ties[bit]]
    missing += [f"bit {bit} read data register ({len(registers[bit])} found)" for bit in range(BITS)
                if len(registers[bit]) != 1]
    report.check("pairs present", missing, f"{BITS} pairs u_regs.g_revision[b].u_bit.u_high and u_low, each "
                 f"with one read data register u_axi_slave.s_axi_rdata[b]")
    bits = [bit for bit in range(BITS) if len(ties[bit]) == 2 and len(registers[bit]) == 1]

    # CELL KINDS
    wrong = [f"{ties[bit][side]} {design['components'][ties[bit][side]]['master']}"
             for bit in bits for side in ("high", "low")
             if not KINDS[side].match(design["components"][ties[bit][side]]["master"])]
    report.check("cell kinds", wrong, "TIEHIx1 and TIELOx1, RVT or LVT, never SLVT")

    # FIXED
    loose = [f"{ties[bit][side]} {design['components'][ties[bit][side]]['status']}"
             for bit in bits for side in ("high", "low") if design["components"][ties[bit][side]]["status"] != "FIXED"]
    report.check("pairs fixed", loose, f"{2 * len(bits) - len(loose)} of {2 * len(bits)} tie cells FIXED")

    # ABUTMENT
    apart = []
    for bit in bits:
        high = design["components"][ties[bit]["high"]]
        low = design["components"][ties[bit]["low"]]
        high_width = round(masters[high["master"]]["size"][0] * units)
        low_width = round(masters[low["master"]]["size"][0] * units)
        (high_x, high_y), (low_x, low_y) = high["at"], low["at"]
        left = min(high_x, low_x)
        right = max(high_x + high_width, low_x + low_width)
        row = [orient for x1, y, orient, x2 in rows if y == high_y and x1 <= left and right <= x2]
        if high_y != low_y or high["orient"] != low["orient"] or not row:
            apart.append(f"bit {bit} not in one row ({high_x}, {high_y}) {high['orient']} and "
                         f"({low_x}, {low_y}) {low['orient']}")
        elif high_x + high_width != low_x and low_x + low_width != high_x:
            apart.append(f"bit {bit} gap of {max(low_x - high_x - high_width, high_x - low_x - low_width)} "
                         f"database units")
    report.check("pairs abutted", apart, "the TIEHI and TIELO of each bit side by side in one row")

    # BIT NETS
    misplaced = []
    for bit in bits:
        used = "high" if value >> bit & 1 else "low"
        for side in ("high", "low"):
            name = ties[bit][side]
            master = design["components"][name]["master"]
            pin = output_pin(masters, master)
            net = pin_net[name].get(pin)
            others = [entry for entry in design["nets"].get(net, []) if entry != (name, pin)] if net else []
            if side != used:
                if others:
                    misplaced.append(f"bit {bit} open u_{side}/{pin} drives {others[:2]}")
                continue
            drivers = [entry for entry in others if entry[0] != "PIN" and
                       masters[design["components"][entry[0]]["master"]]["pins"][entry[1]]["direction"] == "OUTPUT"]
            if not others or drivers:
                misplaced.append(f"bit {bit} u_{side}/{pin} drives {len(others) - len(drivers)} loads"
                                 + (f" beside {drivers[:2]}" if drivers else ""))
                continue
            reached, complete = cone(design, masters, pin_net, net)
            register = registers[bit][0]
            data = {(owner, load) for owner, load in reached if REGISTER.match(owner)}
            if not complete:
                misplaced.append(f"bit {bit} cone of u_{side}/{pin} beyond {CONE_LIMIT} cells")
            elif data != {(register, "D")}:
                misplaced.append(f"bit {bit} u_{side}/{pin} reaches {sorted(data)[:3]}, not {register} D alone")
    report.check("bit nets", misplaced, f"each bit's net on the cell of 0x{value:04X}, reaching its read data "
                 f"register's D alone, and the other output open")

    # REACH
    beyond = []
    table = []
    for bit in bits:
        points = [centre(design["components"][ties[bit][side]], masters, units) for side in ("high", "low")]
        pair = ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)
        register = centre(design["components"][registers[bit][0]], masters, units)
        distance = math.hypot(pair[0] - register[0], pair[1] - register[1])
        table.append((bit, pair, register, distance))
        if distance > REACH:
            beyond.append(f"bit {bit} {distance:.2f} um")
    worst = max(table, key=lambda row: row[3]) if table else (None, None, None, 0.0)
    report.check("reach", beyond, f"worst pair, bit {worst[0]}, {worst[3]:.2f} um from its read data register, "
                 f"reach {REACH:.1f} um")

    print("bit  pair centre (um)     register centre (um)  distance (um)")
    for bit, pair, register, distance in table:
        print(f"{bit:3d}  {pair[0]:8.3f} {pair[1]:8.3f}   {register[0]:8.3f} {register[1]:8.3f}     {distance:6.2f}")


def main():
    parser = argparse.ArgumentParser(description="Holds the REVISION tie pairs of a placed or routed DEF to the plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--value", required=True, help="the release number that the bit nets must give (0x0301, say)")
    args = parser.parse_args()

    report = Report()
    try:
        value = int(args.value, 0)
        if not 0 <= value < 1 << BITS:
            raise ValueError(f"release number {args.value} does not fit {BITS} bits")
        masters, _, _ = read_lefs(args.lef)
        design = read_def(args.def_file, False)
        unknown = sorted({component["master"] for component in design["components"].values()} - masters.keys())
        if unknown:
            raise Unparsed(f"masters without LEF: {' '.join(unknown[:5])}")
        rows = read_rows(args.def_file)
        check(design, masters, rows, value, report)
    except (Unparsed, OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"revision tie check: cannot read the inputs: {type(error).__name__} {error}")
        sys.exit(2)

    print(f"revision tie check: {report.failures} failures")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
