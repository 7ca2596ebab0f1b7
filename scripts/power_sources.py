#!/usr/bin/env python3
import argparse
import re
import sys

# The chip's TopMetal2 straps cross the block's TopMetal1 straps every 150 um, and the drop is
# judged with the block fed at those crossings alone, not along whole straps.
PITCH_UM = 150.0
OFFSET_UM = 75.0
BEGIN = "# FEED POINTS (written by scripts/power_sources.py)"
END = "# END OF FEED POINTS"


def stripes(def_path, nets):
    found = {net: [] for net in nets}
    units = None
    net = None
    in_special = False
    shape = re.compile(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and line.lstrip().startswith("- "):
                net = line.split()[1]
            elif in_special and net in found:
                match = shape.search(line)
                if match:
                    x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 == x2:
                        found[net].append((int(x1), int(y1), int(y2)))
    if units is None:
        sys.exit(f"{def_path}: no UNITS DISTANCE line")
    return {net: [(x / units, min(a, b) / units, max(a, b) / units) for x, a, b in segments]
            for net, segments in found.items()}


def feed_points(segments):
    points = set()
    for x, low, high in segments:
        k = 0
        while OFFSET_UM + PITCH_UM * k <= high:
            y = OFFSET_UM + PITCH_UM * k
            if y >= low:
                points.add((round(x, 3), y))
            k += 1
    return sorted(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("config")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    by_net = stripes(args.def_path, args.nets)
    lines = [BEGIN]
    for net in args.nets:
        points = feed_points(by_net[net])
        if not points:
            sys.exit(f"{args.def_path}: no TopMetal1 stripe on {net}")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["TopMetal1", {x}, {y}],' for x, y in points]
        lines.append("]")
    lines.append(END)

    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"{args.config}: no feed-point section to replace")
    head = text[:text.index(BEGIN)]
    tail = text[text.index(END) + len(END):]
    open(args.config, "w").write(head + "\n".join(lines) + tail)
    print(" ".join(f"{net} {len(feed_points(by_net[net]))} points" for net in args.nets))


if __name__ == "__main__":
    main()
