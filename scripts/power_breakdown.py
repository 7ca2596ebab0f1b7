#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

import register_activity as registers

KINDS = ("clock tree", "clock pins", "flop data", "logic", "SRAM", "leakage", "decap and fill")
FILLER = re.compile(r"sg13g2_(decap|fill)")
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
TIE = re.compile(r"sg13g2_tie")
FANOUT_LIMIT = 8

# Structures named by the register that a cone ends at, first match wins
STRUCTURES = (
    ("delay lines", re.compile(r"^(history|total_history|tap_[iq]|even_[iq]|odd_[iq]|fifo|x[012]|y[12]|trap_[xy]\d_[iq])$")),
    ("operand multiplexers", re.compile(r"^(operand|op)(_|$)")),
    ("dividers", re.compile(r"(quotient|remainder|divisor|divide)")),
    ("multipliers", re.compile(r"^(prod|product)(_|$)")),
    ("adders and saturation", re.compile(r"^(acc|accumulator|sum|total|combine|integ|difference|phase_sum|signed_total|[iq]|y_[iq]|mix_[iq])(_|$)")),
)


def last_name(group):
    name = group.split(".")[-1].replace("[*]", "")
    return re.sub(r"_(q|o)$", "", name)


def structure_of(group):
    name = last_name(group)
    for structure, pattern in STRUCTURES:
        if pattern.search(name):
            return structure
    return "other registers"


def unit_finder(instances, loads):
    # A made-up name carries no path, so such a cell goes with the unit of most of its loads.
    found = {}

    def unit(name, depth=0):
        if name in found:
            return found[name]
        own = registers.unit_of(name)
        if own != "(top)" or depth > 60 or name not in instances:
            found[name] = own
            return own
        found[name] = "(top)"
        master, pins = instances[name]
        votes = Counter()
        for pin, net in pins.items():
            if registers.is_output(master, pin):
                for load, _ in loads.get(net, ()):
                    votes[unit(load, depth + 1)] += 1
        named = [(count, candidate) for candidate, count in votes.items() if candidate != "(top)"]
        if named and votes.get("(top)", 0) <= max(named)[0]:
            found[name] = max(named)[1]
        return found[name]

    return unit


def power(args):
    instances = registers.read_netlist(args.netlist)
    activity = registers.read_activity(args.activity)
    drivers, loads = registers.drivers_and_loads(instances)
    energy = {}

    clock_cells = {name for name in instances if CLOCK_NAME.match(name) or instances[name][0] == registers.CLOCK_GATE}
    for name, (master, pins) in instances.items():
        clock_nets = [net for pin, net in pins.items() if pin in ("CLK", "A_CLK")]
        for net in clock_nets:
            _, path = registers.clock_source(instances, drivers, net)
            clock_cells.update(path)

    sys.setrecursionlimit(10000)
    unit = unit_finder(instances, loads)
    table = defaultdict(Counter)
    capped = 0
    quiet = []
    total = 0.0
    with open(args.instances) as text:
        next(text)
        for line in text:
            name, master, internal, switching, leakage, whole = line.rstrip("\n").split("\t")
            internal, switching, leakage, whole = map(float, (internal, switching, leakage, whole))
            total += whole
            where = unit(name)
            if FILLER.match(master):
                table[where]["decap and fill"] += whole
                continue
            table[where]["leakage"] += leakage
            dynamic = internal + switching
            if master.startswith("RM_"):
                table[where]["SRAM"] += dynamic
            elif name in clock_cells:
                table[where]["clock tree"] += dynamic
            elif registers.FLOP.match(master):
                if master not in energy:
                    energy[master] = registers.clock_pin_energy(args.liberty, master, args.slew)
                clock_rate = activity.get(name + ".CLK", (0.0, 0.0))[0]
                clock_w = registers.clock_pin_power(energy[master], activity, name)
                if clock_w > internal:
                    clock_w = internal
                    capped += 1
                table[where]["clock pins"] += clock_w
                table[where]["flop data"] += dynamic - clock_w
                quiet_pins = all(activity.get(f"{name}.{pin}", (1.0, 0.0))[0] == 0 for pin in ("D", "Q", "SCD", "SCE"))
                if quiet_pins and clock_rate > 2e8:
                    quiet.append(internal / clock_rate)
            else:
                table[where]["logic"] += dynamic

    for master, joules in sorted(energy.items()):
        print(f"clock pin energy {master}: {joules * 1e15:.2f} fJ per transition at {args.slew} ns, "
              f"{2 * joules * 1e15:.2f} fJ charged per toggle")
    if quiet:
        print(f"flops with D, Q, SCD and SCE still, ungated: {len(quiet)}, internal energy per clock toggle "
              f"mean {statistics.mean(quiet) * 1e15:.2f} fJ, least {min(quiet) * 1e15:.2f}, most {max(quiet) * 1e15:.2f}")
    print(f"flops whose clock estimate exceeded their internal power (capped): {capped}")
    print(f"clock tree cells {len(clock_cells)}")
    print()

    print(f"{'unit':<14}" + "".join(f"{kind:>15}" for kind in KINDS) + f"{'total':>15}")
    sums = Counter()
    for where in sorted(table, key=lambda entry: -sum(table[entry].values())):
        sums.update(table[where])
        print(f"{where:<14}" + "".join(f"{table[where][kind] * 1e3:15.3f}" for kind in KINDS)
              + f"{sum(table[where].values()) * 1e3:15.3f}")
    print(f"{'total':<14}" + "".join(f"{sums[kind] * 1e3:15.3f}" for kind in KINDS)
          + f"{sum(sums.values()) * 1e3:15.3f}")
    print(f"instance table total {total * 1e3:.3f} mW, difference {(sum(sums.values()) - total) * 1e3:.6f} mW")


def cells(args):
    instances = registers.read_netlist(args.netlist)
    drivers, loads = registers.drivers_and_loads(instances)

    # Group bits of every endpoint, one bit per register group
    bits = {}
    order = []

    def bit_of(group):
        if group not in bits:
            bits[group] = 1 << len(order)
            order.append(group)
        return bits[group]

    endpoints = {}

    def reaches(name):
        # Comb logic is acyclic, so the walk ends at flops, macros and ports.
        stack = [name]
        while stack:
            current = stack[-1]
            if current in endpoints:
                stack.pop()
                continue
            master, pins = instances[current]
            pending = []
            mask = 0
            for pin, net in pins.items():
                if not registers.is_output(master, pin):
                    continue
                for load, load_pin in loads.get(net, ()):
                    load_master = instances[load][0]
                    if registers.FLOP.match(load_master):
                        if load_pin == "D":
                            mask |= bit_of(registers.group_of(load))
                        else:
                            mask |= bit_of("(reset and clock)")
                    elif load_master.startswith("RM_"):
                        mask |= bit_of(registers.unit_of(load) + ".(macro inputs)")
                    elif load in endpoints:
                        mask |= endpoints[load]
                    else:
                        pending.append(load)
            if pending:
                stack.extend(pending)
                continue
            endpoints[current] = mask or bit_of("(ports)")
            stack.pop()

    structures = defaultdict(Counter)
    fanout_buffers = Counter()
    for name, (master, pins) in instances.items():
        where = registers.unit_of(name)
        if master.startswith("RM_"):
            structures[where]["macros"] += 1
            continue
        if TIE.match(master):
            structures[where]["ties"] += 1
            continue
        if BUFFER.match(master) or INVERTER.match(master):
            kind = "buffers" if BUFFER.match(master) else "inverters"
            structures[where][kind] += 1
            if leaf_fanout(instances, loads, tree_root(instances, drivers, pins["A"])) > FANOUT_LIMIT:
                fanout_buffers[(where, kind)] += 1
            continue
        if registers.FLOP.match(master):
            structures[where][structure_of(registers.group_of(name)) + ", flops"] += 1
            continue
        reaches(name)
        mask = endpoints[name]
        groups = [order[index] for index in range(mask.bit_length()) if mask >> index & 1]
        share = 1.0 / len(groups)
        for group in groups:
            structures[where][structure_of(group) if not group.startswith("(") and ".(" not in group
                              else "other registers"] += share

    columns = ("delay lines", "operand multiplexers", "dividers", "multipliers", "adders and saturation",
               "other registers")
    print(f"{'unit':<14}" + "".join(f"{column[:12]:>14}" for column in columns)
          + "".join(f"{column:>14}" for column in ("flops", "buffers", "inverters", "over 8", "ties", "cells")))
    total = Counter()
    for where in sorted(structures):
        row = structures[where]
        logic = {column: row[column] for column in columns}
        flops = sum(row[column + ", flops"] for column in columns)
        over = fanout_buffers[(where, "buffers")] + fanout_buffers[(where, "inverters")]
        cells_total = sum(row.values())
        line = [logic[column] for column in columns] + [flops, row["buffers"], row["inverters"], over, row["ties"], cells_total]
        total.update(dict(zip(columns + ("flops", "buffers", "inverters", "over 8", "ties", "cells"), line)))
        print(f"{where:<14}" + "".join(f"{value:14.0f}" for value in line))
        for column in columns:
            total[column + ", flops"] += row[column + ", flops"]
    print(f"{'total':<14}" + "".join(f"{total[column]:14.0f}" for column in
                                     columns + ("flops", "buffers", "inverters", "over 8", "ties", "cells")))
    print("flops by structure: " + ", ".join(f"{column} {total[column + ', flops']:.0f}" for column in columns))


def output_pin(master):
    return "Y" if INVERTER.match(master) else "X"


def tree_root(instances, drivers, net):
    for _ in range(20):
        if net not in drivers:
            break
        master, pins = instances[drivers[net][0]]
        if not (BUFFER.match(master) or INVERTER.match(master)):
            break
        net = pins["A"]
    return net


def leaf_fanout(instances, loads, net, depth=0):
    # Loads past further buffers and inverters count at their leaves.
    count = 0
    for load, _ in loads.get(net, ()):
        master, pins = instances[load]
        if depth < 20 and (BUFFER.match(master) or INVERTER.match(master)):
            count += leaf_fanout(instances, loads, pins[output_pin(master)], depth + 1)
        else:
            count += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    by_kind = commands.add_parser("power")
    by_kind.add_argument("netlist")
    by_kind.add_argument("activity")
    by_kind.add_argument("instances")
    by_kind.add_argument("liberty")
    by_kind.add_argument("--slew", type=float, default=0.2, help="clock slew at the flops, ns")
    by_structure = commands.add_parser("cells")
    by_structure.add_argument("netlist")
    args = parser.parse_args()
    power(args) if args.command == "power" else cells(args)


if __name__ == "__main__":
    main()
