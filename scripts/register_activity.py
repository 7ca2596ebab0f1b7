#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

STATEMENT = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_s?dfr")
CLOCK_GATE = "sg13g2_slgcp_1"
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
INDEX = re.compile(r"\[\d+\]")


def plain(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as text:
        source = text.read()
    instances = {}
    for master, name, body in STATEMENT.findall(source):
        instances[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()})
    return instances


def is_output(master, pin):
    return pin in OUTPUTS or (master.startswith("RM_") and "DOUT" in pin)


def drivers_and_loads(instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(master, pin):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def read_activity(path):
    activity = {}
    with open(path) as text:
        for line in text:
            match = ACTIVITY.match(line)
            if match:
                key = re.sub(r"\\(.)", r"\1", match.group(1))
                activity[key] = (float(match.group(2)), float(match.group(3)))
    return activity


def clock_source(instances, drivers, net):
    # Walks up through buffers and inverters to the first gate or the port.
    path = []
    while net in drivers:
        name, _ = drivers[net]
        master, pins = instances[name]
        if master == CLOCK_GATE:
            return name, path
        if not PASS_THROUGH.match(master):
            return f"({master} {name})", path
        path.append(name)
        net = pins["A"]
    return net, path


def clock_pin_energy(liberty, cell, slew_ns):
    # Functional mode with the data equal to Q, the state that makes no output edge.
    with open(liberty) as text:
        source = text.read()
    start = source.index(f"cell ({cell})")
    body = source[start:source.index("\n  cell (", start + 1)]
    clock = body[body.index("pin (CLK)"):body.index("pin (D)")]
    energies = []
    for group in clock.split("internal_power ()")[1:]:
        when = re.search(r'when : "([^"]*)"', group)
        if not when or "!SCE" not in when.group(1) or "!RESET_B" in when.group(1):
            continue
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r'\s*\([^)]*\)\s*\{\s*index_1 \("([^"]*)"\);\s*values \( \\\s*"([^"]*)"', group)
            index = [float(value) for value in table.group(1).split(",")]
            values = [float(value) for value in table.group(2).split(",")]
            energies.append(interpolate(index, values, slew_ns))
    return sum(energies) / len(energies) * 1e-12


def interpolate(index, values, x):
    for position in range(len(index) - 1):
        if x <= index[position + 1] or position == len(index) - 2:
            fraction = (x - index[position]) / (index[position + 1] - index[position])
            return values[position] + fraction * (values[position + 1] - values[position])


def clock_pin_power(energy, activity, flop):
    # The power run charges the rise and the fall energy at every toggle of the pin. The Liberty
    # puts the clock energy of an edge that moves Q on the Q pin, so only edges with D equal to Q
    # count here, weighted by the duties as the power run weights the conditions.
    clock_rate = activity.get(flop + ".CLK", (0.0, 0.0))[0]
    data = activity.get(flop + ".D", (0.0, 0.0))[1]
    state = activity.get(flop + ".Q", (0.0, 0.0))[1]
    return 2 * energy * clock_rate * (data * state + (1 - data) * (1 - state))


def group_of(flop):
    if flop.startswith("spare_"):
        return "(spare flops)"
    return INDEX.sub("[*]", flop.split("$", 1)[0])


def unit_of(name):
    head = name.split(".", 1)
    return head[0] if len(head) == 2 and head[0].startswith("u_") else "(top)"


def registers(instances, activity, liberty, slew_ns):
    drivers, _ = drivers_and_loads(instances)
    energy = {}
    rows = []
    for name, (master, pins) in instances.items():
        if not FLOP.match(master):
            continue
        if master not in energy:
            energy[master] = clock_pin_energy(liberty, master, slew_ns)
        source, _ = clock_source(instances, drivers, pins["CLK"])
        clock_rate = activity.get(name + ".CLK", (0.0, 0.0))[0]
        change_rate = activity.get(name + ".Q", (0.0, 0.0))[0]
        rows.append({
            "flop": name,
            "group": group_of(name),
            "source": source,
            "clock_rate": clock_rate,
            "change_rate": change_rate,
            "clock_w": clock_pin_power(energy[master], activity, name),
            "found": name + ".CLK" in activity and name + ".Q" in activity,
        })
    return rows, energy


def summarize(rows, power):
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    table = []
    for group, members in groups.items():
        bits = len(members)
        clock_rate = sum(row["clock_rate"] for row in members) / bits
        change_rate = sum(row["change_rate"] for row in members) / bits
        edges = clock_rate / 2
        clock_w = sum(row["clock_w"] for row in members)
        # An edge at which the bit keeps its value spends clock-pin energy for nothing.
        wasted_w = sum(row["clock_w"] * max(0.0, 1 - row["change_rate"] / row["clock_rate"]) for row in members if row["clock_rate"])
        sources = sorted({row["source"] for row in members})
        gated = [source for source in sources if not source.startswith("clk_") and not source.startswith("(")]
        table.append({
            "group": group,
            "unit": unit_of(group),
            "bits": bits,
            "gate": ",".join(gated) if gated else "none",
            "root": ",".join(source for source in sources if source.startswith("clk_") or source.startswith("(")) or "-",
            "clock_rate": clock_rate,
            "change_rate": change_rate,
            "changes_per_edge": change_rate / edges if edges else 0.0,
            "clock_w": clock_w,
            "wasted_w": wasted_w,
            "flop_w": sum(power.get(row["flop"], 0.0) for row in members),
            "missing": sum(not row["found"] for row in members),
        })
    table.sort(key=lambda entry: -entry["wasted_w"])
    return table


def read_power(path):
    power = {}
    with open(path) as text:
        next(text)
        for line in text:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[2]) + float(fields[3])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("activity")
    parser.add_argument("instances")
    parser.add_argument("liberty")
    parser.add_argument("--slew", type=float, default=0.2, help="clock slew at the flops, ns")
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", type=int, default=15)
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    activity = read_activity(args.activity)
    rows, energy = registers(instances, activity, args.liberty, args.slew)
    table = summarize(rows, read_power(args.instances))

    columns = ("group", "unit", "bits", "gate", "root", "clock_rate", "change_rate", "changes_per_edge",
               "clock_w", "wasted_w", "flop_w", "missing")
    with open(args.output, "w") as out:
        out.write("# written by scripts/register_activity.py\n")
        out.write("\t".join(columns) + "\n")
        for entry in table:
            out.write("\t".join(f"{entry[column]:.4g}" if isinstance(entry[column], float) else str(entry[column])
                                for column in columns) + "\n")

    for master, joules in sorted(energy.items()):
        print(f"clock pin energy {master} {joules * 1e15:.2f} fJ per transition at {args.slew} ns")
    print(f"flops {len(rows)}, groups {len(table)}, without activity {sum(not row['found'] for row in rows)}")
    print(f"clock pins {sum(row['clock_w'] for row in rows) * 1e3:.3f} mW, "
          f"wasted {sum(entry['wasted_w'] for entry in table) * 1e3:.3f} mW")
    for entry in table[:args.top]:
        print(f"{entry['group']:<44} {entry['bits']:>5} {entry['gate'][:28]:<28} "
              f"{entry['clock_rate']:.3g} {entry['change_rate']:.3g} {entry['changes_per_edge']:.4f} "
              f"{entry['clock_w'] * 1e6:8.1f} {entry['wasted_w'] * 1e6:8.1f} uW")


if __name__ == "__main__":
    main()
