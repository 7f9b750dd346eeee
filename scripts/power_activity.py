#!/usr/bin/env python3
import argparse
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((?P<name>.+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def braced(text):
    if any(character in text for character in "{}\\"):
        raise ValueError(f"name {text!r} can't stand in braces")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("activity", help="the sign-off's activity file of the workload run")
    parser.add_argument("--out", required=True, help="Tcl file of set_power_activity commands")
    parser.add_argument("--zero-data", metavar="FLOPS",
                        help="file of flop instances whose pins other than CLK are given no toggles")
    arguments = parser.parse_args()

    quiet_flops = set()
    if arguments.zero_data:
        with open(arguments.zero_data) as names:
            quiet_flops = {line.strip() for line in names if line.strip()}

    pins = ports = quieted = 0
    problems = []
    with open(arguments.activity) as source, open(arguments.out, "w") as out:
        # The sign-off gives toggles per second; the commands take them per nanosecond.
        out.write("set_cmd_units -time ns\n")
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.startswith('set "::so::activity('):
                continue
            match = ENTRY.match(line)
            if not match:
                problems.append(f"line {number}: not read: {line[:80]}")
                continue
            name = unescape(match["name"])
            try:
                density = float(match["rate"]) * 1e-9
                duty = float(match["duty"])
            except ValueError:
                problems.append(f"line {number}: not a number: {line[:80]}")
                continue
            if not 0.0 <= duty <= 1.0 or density < 0.0:
                problems.append(f"line {number}: out of range: {line[:80]}")
                continue

            # A pin is INSTANCE.PIN with flat instance names that hold dots themselves; a port has no dot.
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                if instance in quiet_flops and pin != "CLK":
                    density = 0.0
                    quieted += 1
                out.write(f"set_power_activity -pins [sta::find_pin {braced(instance + '/' + pin)}] "
                          f"-density {density:.6g} -duty {duty:.6g}\n")
                pins += 1
            else:
                # A port's bit takes its plain bus name; brackets escaped as in a pin name match nothing.
                out.write(f"set_power_activity -input_ports [get_ports {braced(name)}] "
                          f"-density {density:.6g} -duty {duty:.6g}\n")
                ports += 1

    for problem in problems[:20]:
        print(f"power activity: {problem}", file=sys.stderr)
    if problems or pins == 0:
        print(f"power activity: {len(problems)} lines not read, {pins} pins", file=sys.stderr)
        return 1
    if arguments.zero_data and (not quiet_flops or quieted == 0):
        print("power activity: no flop pin was quieted", file=sys.stderr)
        return 1
    print(f"power activity: {pins} pins and {ports} ports, {quieted} flop data pins quieted, to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
