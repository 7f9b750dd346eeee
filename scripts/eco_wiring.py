#!/usr/bin/env python3
import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)")


# The text before NETS, the nets in order with their text, and the text from END NETS on.
def read_def(path):
    with open(path) as channel:
        lines = channel.read().split("\n")
    try:
        first = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        last = next(i for i in range(first, len(lines)) if lines[i].startswith("END NETS"))
    except StopIteration:
        sys.exit(f"eco wiring: {path} has no NETS section")
    nets = {}
    order = []
    name = None
    for line in lines[first + 1:last]:
        match = NET_START.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            if name in nets:
                sys.exit(f"eco wiring: {path} holds net {name} twice")
            nets[name] = []
            order.append(name)
        elif name is None:
            sys.exit(f"eco wiring: {path} has an unparsed line in NETS: {line}")
        nets[name].append(line)
    nets = {name: "\n".join(text) for name, text in nets.items()}
    return "\n".join(lines[:first + 1]), order, nets, "\n".join(lines[last:])


def wiring(text):
    at = text.find("+ ROUTED")
    return text[at:] if at >= 0 else ""


def read_names(path):
    with open(path) as channel:
        return {line.strip().replace("\\", "") for line in channel if line.strip()}


def main():
    parser = argparse.ArgumentParser(description="nets of an ECO's routed DEF against the start layout")
    parser.add_argument("--start", required=True, help="routed DEF of the start layout")
    parser.add_argument("--base", help="DEF that the route began from, when only nets changed since")
    parser.add_argument("--routed", required=True, help="DEF that the route wrote")
    parser.add_argument("--nets", required=True, nargs="+", help="files of the nets that were routed, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    allowed = set().union(*(read_names(path) for path in args.nets))
    head, order, nets, tail = read_def(args.routed)
    start_head, start_order, start_nets, start_tail = read_def(args.start)
    faults = []

    # SPLICE
    # The routed DEF must equal the one the route began from, with the routed nets' text taken from the
    # route.
    if args.base:
        base_head, base_order, base_nets, base_tail = read_def(args.base)
        if head != base_head or tail != base_tail:
            faults.append(f"the routed DEF differs from {args.base} outside its NETS section")
        if order != base_order:
            faults.append(f"the routed DEF lists other nets, or in another order, than {args.base}")
        moved = sorted(name for name in base_order if name not in allowed and nets.get(name) != base_nets[name])
        if moved:
            faults.append(f"{len(moved)} nets outside the lists differ from {args.base}, first {moved[0]}")

    # AGAINST THE START
    same = []
    changed = []
    held_changed = []
    for name in start_order:
        if name not in nets:
            continue
        if nets[name] == start_nets[name]:
            same.append(name)
        else:
            changed.append(name)
            if name not in allowed:
                held_changed.append(name)
    added = [name for name in order if name not in start_nets]
    removed = [name for name in start_order if name not in nets]
    if held_changed:
        faults.append(f"{len(held_changed)} held nets differ from the start layout, first {held_changed[0]}")

    lines = [
        f"start {args.start}",
        f"routed {args.routed}",
        f"nets identical with the start: {len(same)}",
        f"nets changed: {len(changed)}",
        f"nets added: {len(added)}",
        f"nets removed: {len(removed)}",
        f"held nets that differ from the start: {len(held_changed)}",
        "",
        "net\tchange\twiring",
    ]
    for name in changed:
        lines.append(f"{name}\tchanged\t{'same' if wiring(nets[name]) == wiring(start_nets[name]) else 'new'}")
    lines += [f"{name}\tadded\tnew" for name in added]
    lines += [f"{name}\tremoved\t-" for name in removed]
    lines += [f"FAIL {fault}" for fault in faults]
    with open(args.report, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    for line in lines[2:7] + [f"FAIL {fault}" for fault in faults]:
        print(f"eco wiring: {line}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
