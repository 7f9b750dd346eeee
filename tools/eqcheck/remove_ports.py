#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    header = re.search(r"\bmodule\s+\\?" + re.escape(arguments.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"remove_ports: no module {arguments.top} with a port list in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]
    if any(not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", port) for port in ports):
        sys.exit(f"remove_ports: the port list of {arguments.top} is not a plain list of simple names")
    missing = [port for port in arguments.port if port not in ports]
    if missing:
        sys.exit(f"remove_ports: {arguments.top} has no port {' '.join(missing)}")
    kept = [port for port in ports if port not in arguments.port]

    # The checker compares every output of the top, so each port that the reference lacks becomes an
    # inner wire of the copy. Its driver stays, and nothing else changes.
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in arguments.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", body)
        if count != 1:
            sys.exit(f"remove_ports: expected one output declaration of {port}, found {count}")

    new_header = text[header.start():header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()]
    arguments.copy.write_text(text[:header.start()] + new_header + body + text[body_end:])


if __name__ == "__main__":
    main()
