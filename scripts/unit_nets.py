#!/usr/bin/env python3
import argparse
import collections
import itertools
import re

parser = argparse.ArgumentParser(description="Nets that two units share in a flat synthesized netlist, by pair of units.")
parser.add_argument("netlist")
parser.add_argument("--min-nets", type=int, default=15)
args = parser.parse_args()

text = open(args.netlist).read()
units_of_net = collections.defaultdict(set)
for cell, body in re.findall(r"^\s*\w+\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    name = cell.lstrip("\\")
    unit = name.split(".")[0] if name.startswith("u_") and "." in name else "(top)"
    for net in re.findall(r"\.\w+\(\s*(\\?[^()\s]+(?:\s*\[\d+\])?)\s*\)", body):
        units_of_net[net.replace(" ", "")].add(unit)

pairs = collections.Counter()
for units in units_of_net.values():
    for first, second in itertools.combinations(sorted(units), 2):
        pairs[(first, second)] += 1

print(f"{'unit':14} {'unit':14} nets")
for (first, second), count in sorted(pairs.items(), key=lambda item: -item[1]):
    if count >= args.min_nets:
        print(f"{first:14} {second:14} {count}")
