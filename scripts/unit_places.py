"""Print where the cells of each unit stand in a placed DEF, as the middle 80% of their origins."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def middle(values):
    values = sorted(values)
    count = len(values)
    return values[int(0.1 * count)], values[max(int(0.9 * count) - 1, 0)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--min-cells", type=int, default=50)
    arguments = parser.parse_args()

    places = collections.defaultdict(list)
    units = 1000
    inside = False
    with open(arguments.def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    unit = re.split(r"[./]", match.group(1).replace("\\", ""))[0]
                    places[unit].append((int(match.group(3)) / units, int(match.group(4)) / units))

    if not places:
        sys.exit(f"no placed components in {arguments.def_file}")

    print(f"{'unit':<12} {'cells':>6} {'x (um)':>14} {'y (um)':>14}")
    for unit in sorted(places):
        if len(places[unit]) < arguments.min_cells:
            continue
        x_low, x_high = middle([x for x, _ in places[unit]])
        y_low, y_high = middle([y for _, y in places[unit]])
        print(f"{unit:<12} {len(places[unit]):>6} {x_low:>6.0f} to {x_high:<5.0f} {y_low:>6.0f} to {y_high:<5.0f}")


if __name__ == "__main__":
    main()
