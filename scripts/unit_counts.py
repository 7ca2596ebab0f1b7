#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
BUFFERS = re.compile(r"sg13g2_(buf|inv|tiehi|tielo|dlygate)")
FLOPS = re.compile(r"sg13g2_s?df")


def read_cells(netlist):
    cells = []
    module = None
    with open(netlist) as text:
        for line in text:
            if line.startswith("module "):
                module = line.split()[1]
                continue
            match = CELL_LINE.match(line)
            if module and match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def unit_of(name):
    # Made-up names of the top carry no path, so they count for the top itself.
    head = name.split(".", 1)
    return head[0] if len(head) == 2 and head[0].startswith("u_") else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = defaultdict(Counter)
    for master, name in read_cells(args.netlist):
        unit = unit_of(name)
        counts[unit]["cells"] += 1
        if master.startswith("RM_IHPSG13"):
            counts[unit]["macros"] += 1
        elif BUFFERS.match(master):
            counts[unit]["buffers"] += 1
        else:
            counts[unit]["logic"] += 1
            if FLOPS.match(master):
                counts[unit]["flops"] += 1

    columns = ("logic", "flops", "buffers", "macros", "cells")
    print(f"{'unit':<14}" + "".join(f"{column:>10}" for column in columns))
    total = Counter()
    for unit in sorted(counts):
        total.update(counts[unit])
        print(f"{unit:<14}" + "".join(f"{counts[unit][column]:>10}" for column in columns))
    print(f"{'total':<14}" + "".join(f"{total[column]:>10}" for column in columns))


if __name__ == "__main__":
    main()
