#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--tie", default="TIELOx1_ASAP7_75t_R")
    arguments = parser.parse_args()

    # A spare flop's QN feeds only the next scan input, which scan_en at 0 leaves unread, so in the copy
    # a tie cell drives that net instead and the flop has no register left to pair.
    flop = re.compile(r"^(\s*)(SDF\w+)\s+(spare_i\d+_flop_\d+)\s*\((.*?)\);", re.M | re.S)
    replaced = []

    def tie(match):
        output = re.search(r"\.QN\(\s*([^()\s]+)\s*\)", match.group(4))
        if not output:
            sys.exit(f"tie_spare_flops: {match.group(3)} has no QN net")
        replaced.append(match.group(3))
        return f"{match.group(1)}{arguments.tie} {match.group(3)} (.L({output.group(1)}));"

    text = flop.sub(tie, arguments.netlist.read_text())
    if not replaced:
        sys.exit(f"tie_spare_flops: {arguments.netlist} has no spare flop")
    arguments.copy.write_text(text)
    print(f"tie_spare_flops: {len(replaced)} spare flops tied in {arguments.copy}")


if __name__ == "__main__":
    main()
