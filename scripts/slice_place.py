#!/usr/bin/env python3
import argparse
import itertools
import re

# EQUALIZER PLACE
# The block of slice columns starts 110 um north of the PLL keep-out halo, and the
# accumulator columns stand east of the room left for the lane multipliers.
SLICE_WEST = 640.0
SLICE_SOUTH = 400.0
COLUMN_GAP = 0.96
LANE_GAP_ROWS = 2
MULTIPLIER_ROOM = 260.0

BITS = 14
ACC_BITS = 32
TAP_RE = re.compile(r"^u_eq\.tap_([iq])_q\[(\d+)\]\[(\d+)\]")
COEF_RE = re.compile(r"^u_eq\.(?:g_coef\[(\d+)\]\.coef_([iq])_q|coef_([iq])_q\[(\d+)\])\[(\d+)\]")
ACC_RE = re.compile(r"^u_eq\.g_lane\[(\d+)\]\.u_lane\.acc_([iq])_q\[(\d+)\]")


def read_def(path):
    rows = []
    components = {}
    units = 1000
    section = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and section == "components":
                section = None
            elif section == "components" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    return units, rows, components


def read_widths(path):
    widths = {}
    macro = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                widths[macro] = float(words[1])
    return widths


def find_registers(components):
    taps, coefs, accs = {}, {}, {}
    for name, master in components.items():
        if match := TAP_RE.match(name):
            part, tap, bit = match.group(1), int(match.group(2)), int(match.group(3))
            taps[(tap, part, bit)] = (name, master)
        elif match := COEF_RE.match(name):
            tap = match.group(1) or match.group(4)
            part = match.group(2) or match.group(3)
            coefs[(int(tap), part, int(match.group(5)))] = (name, master)
        elif match := ACC_RE.match(name):
            lane, part, bit = int(match.group(1)), match.group(2), int(match.group(3))
            accs[(lane, part, bit)] = (name, master)
    return taps, coefs, accs


# LINEAR ORDERING
# The vectors are one lane's taps or one lane's coefficients, stacked along the columns. Each
# order is costed as the wire length between vectors: a lane's multiplexers read all of its
# taps and coefficients, the tap line shifts from lane to lane, and the coefficient writes
# come down from the store in the north. With eight vectors or fewer every order is tried,
# as the linear-ordering method of the data-path synthesis reference on regularity extraction
# (section Schematic and floorplan editing) prescribes for small numbers of vectors.
def order_vectors(lanes):
    vectors = [("tap", lane) for lane in range(lanes)] + [("coef", lane) for lane in range(lanes)]
    lane_bus = 8 * 2 * BITS
    chain_bus = 2 * BITS
    north = len(vectors)
    best = None
    for order in itertools.permutations(vectors):
        place = {vector: index for index, vector in enumerate(order)}
        taps_in_order = [place[("tap", lane)] for lane in range(lanes)]
        if taps_in_order != sorted(taps_in_order):
            continue
        cost = 0
        for lane in range(lanes):
            cost += lane_bus * abs(place[("tap", lane)] - place[("coef", lane)])
            cost += chain_bus * abs(north - place[("coef", lane)])
            if lane + 1 < lanes:
                cost += chain_bus * abs(place[("tap", lane + 1)] - place[("tap", lane)])
        if best is None or cost < best[0]:
            best = (cost, order)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    units, rows, components = read_def(args.def_file)
    taps, coefs, accs = find_registers(components)
    tap_count = 1 + max((key[0] for key in taps), default=-1)
    lanes = tap_count // 8
    if tap_count == 0 or tap_count % 8 or len(taps) != tap_count * 2 * BITS or len(coefs) != len(taps):
        raise SystemExit(f"slice placement: found {len(taps)} tap and {len(coefs)} coefficient bits, "
                         f"which is no whole number of lanes")
    if len(accs) != lanes * 2 * ACC_BITS:
        raise SystemExit(f"slice placement: found {len(accs)} accumulator bits for {lanes} lanes")

    site_width = rows[0][4]
    row_height = min(abs(a[1] - b[1]) for a, b in zip(rows, rows[1:]) if a[1] != b[1])
    row_at = {}
    for x, y, orient, count, step in rows:
        row_at.setdefault(y, []).append((x, x + count * step, "R0" if orient == "N" else "MX"))

    def site(x_um, y_um):
        y = min(row_at, key=lambda row_y: abs(row_y - y_um * units) if row_y >= y_um * units else 1 << 60)
        x = int(round(x_um * units / site_width)) * site_width
        for west, east, orient in row_at[y]:
            if west <= x < east:
                return x, y, orient
        raise SystemExit(f"slice placement: no row at ({x_um:.2f}, {y_um:.2f})")

    masters = {master for _, master in list(taps.values()) + list(coefs.values()) + list(accs.values())}
    flop_width = max(read_widths(args.lef)[master] for master in masters)
    column_pitch = (flop_width + COLUMN_GAP) * units

    cost, order = order_vectors(lanes)
    placements = []

    # TAP AND COEFFICIENT COLUMNS
    # Column c holds bit c of I (c < 14) or bit c - 14 of Q. Along a column each vector's
    # eight taps follow in tap order, and the vectors follow the chosen order.
    row_index = 0
    vector_rows = {}
    for kind, lane in order:
        vector_rows[(kind, lane)] = row_index
        for offset in range(8):
            tap = 8 * lane + offset
            y_um = SLICE_SOUTH + (row_index + offset) * row_height / units
            for column in range(2 * BITS):
                part = "i" if column < BITS else "q"
                bit = column % BITS
                name, master = (taps if kind == "tap" else coefs)[(tap, part, bit)]
                x_um = SLICE_WEST + column * column_pitch / units
                placements.append((name,) + site(x_um, y_um))
        row_index += 8 + LANE_GAP_ROWS

    # ACCUMULATOR COLUMNS
    # Each lane's accumulators stand east of its multipliers as four columns of 16 bits, I
    # before Q and bit 0 at the south end, level with the lane's taps.
    accumulator_west = SLICE_WEST + 2 * BITS * column_pitch / units + MULTIPLIER_ROOM
    for lane in range(lanes):
        lane_south = SLICE_SOUTH + vector_rows[("tap", lane)] * row_height / units
        for part_index, part in enumerate("iq"):
            for bit in range(ACC_BITS):
                column = 2 * part_index + bit // 16
                y_um = lane_south + (bit % 16) * row_height / units
                x_um = accumulator_west + column * column_pitch / units
                name, master = accs[(lane, part, bit)]
                placements.append((name,) + site(x_um, y_um))

    with open(args.out, "w") as out:
        for name, x, y, orient in placements:
            out.write(f"place_inst -name {{{name}}} -location {{{x / units:.3f} {y / units:.3f}}} "
                      f"-orientation {orient} -status FIRM\n")
    with open(args.report, "w") as report:
        report.write(f"lanes {lanes}\n")
        report.write(f"order (south to north) {' '.join(f'{kind}{lane}' for kind, lane in order)}\n")
        report.write(f"cost {cost}\n")
        report.write(f"registers {len(placements)}\n")


if __name__ == "__main__":
    main()
