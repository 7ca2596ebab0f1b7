#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(description="Size of an ECO: the cells and wires of its layout against the layout it started from.")
parser.add_argument("--start", required=True, help="DEF of the layout the ECO started from")
parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
parser.add_argument("--drc", nargs="*", default=[], help="router violation reports of the ECO's stages")
parser.add_argument("--report", required=True)
parser.add_argument("--frozen", help="TOML lines for the except list of a [frozen] table that starts from --start")
parser.add_argument("--config", help="sign-off configuration whose except list is written again from --frozen")
args = parser.parse_args()

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


# DEF
# Each cell with its master and place, and each net with its pins and its wiring as a set
# of segments, since the router may write an unchanged wire in another order.
def read_def(path):
    cells, nets = {}, {}
    section = None
    name, pins, wiring = None, [], []
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith(("NETS", "SPECIALNETS")):
                section = "nets" if line.startswith("NETS") else None
                continue
            if line.startswith("END"):
                section = None
                continue
            if section == "cells":
                match = COMPONENT.match(line)
                if match:
                    cells[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    name = stripped.split()[1]
                    pins, wiring = [], []
                    stripped = stripped[len(name) + 2:]
                if name is None:
                    continue
                if "+ ROUTED" in stripped or wiring or stripped.startswith("NEW"):
                    wiring.append(stripped.replace("+ ROUTED", "NEW").rstrip(" ;"))
                else:
                    pins.extend(CONNECTION.findall(stripped.split("+")[0]))
                if stripped.endswith(";"):
                    nets[name] = (frozenset(pins), frozenset(wiring))
                    name = None
    return cells, nets


start_cells, start_nets = read_def(args.start)
final_cells, final_nets = read_def(args.final)


def kind(master):
    if master.startswith("sg13g2_fill"):
        return "fill"
    if master.startswith("sg13g2_decap"):
        return "decap"
    return "logic"


# CELLS
# A register that keeps its master, place and orientation under a new name was renamed: its
# reset value changed, or it took over a spare flop.
def base(name):
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)


added = {name for name, cell in final_cells.items() if kind(cell[0]) == "logic" and name not in start_cells}
removed = {name for name, cell in start_cells.items() if kind(cell[0]) == "logic" and name not in final_cells}
places = {cell: name for name, cell in ((name, start_cells[name]) for name in removed)}
renamed = {}
for name in added:
    old_name = places.get(final_cells[name])
    if old_name and (old_name.startswith("spare_") or base(old_name) == base(name)):
        renamed[name] = old_name
added -= set(renamed)
removed -= set(renamed.values())
resized = {name for name, cell in final_cells.items() if name in start_cells and kind(cell[0]) == "logic"
           and start_cells[name][0] != cell[0]}
moved = {name for name, cell in final_cells.items() if name in start_cells and kind(cell[0]) == "logic"
         and start_cells[name][1:] != cell[1:]}
decap_lifted = {name for name, cell in start_cells.items() if kind(cell[0]) == "decap"
                and final_cells.get(name) != cell}
decap_added = {name for name, cell in final_cells.items() if kind(cell[0]) == "decap" and start_cells.get(name) != cell}


# SPARES
# A spare cell is used once one of its inputs has left the tie nets of its cluster.
def spare_inputs(nets):
    inputs = {}
    for net, (pins, _) in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_") and pin in ("A", "B", "A0", "A1", "S", "D"):
                inputs[(instance, pin)] = net
    return inputs


def used_spares(nets):
    return {instance for (instance, _), net in spare_inputs(nets).items() if not re.fullmatch(r"spare_.*_net", net)}


spares_used = used_spares(final_nets) - used_spares(start_nets)
spares_used |= {old_name for old_name in renamed.values() if old_name.startswith("spare_")}
spare_kinds = {}
for name in spares_used:
    cell_kind = re.sub(r"_\d+$", "", start_cells[name][0].replace("sg13g2_", ""))
    spare_kinds[cell_kind] = spare_kinds.get(cell_kind, 0) + 1

# NETS
new_nets = set(final_nets) - set(start_nets)
gone_nets = set(start_nets) - set(final_nets)
rerouted = {name for name in set(final_nets) & set(start_nets) if final_nets[name][1] != start_nets[name][1]}
repinned = {name for name in set(final_nets) & set(start_nets) if final_nets[name][0] != start_nets[name][0]}

# ROUTER VIOLATIONS
violations = []
for path in args.drc:
    with open(path) as text:
        violations.append((path, len(re.findall(r"^\s*violation type", text.read(), re.M))))

with open(args.report, "w") as report:
    report.write(f"start {args.start}, final {args.final}\n")
    report.write(f"cells added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}, renamed {len(renamed)}\n")
    report.write(f"spare cells used {len(spares_used)}" + (" (" + ", ".join(f"{k} {v}" for k, v in sorted(spare_kinds.items())) + ")" if spare_kinds else "") + "\n")
    report.write(f"decap cells lifted {len(decap_lifted)} of {sum(1 for cell in start_cells.values() if kind(cell[0]) == 'decap')}, placed anew {len(decap_added)}\n")
    report.write(f"nets added {len(new_nets)}, removed {len(gone_nets)}, with other pins {len(repinned)}, rerouted {len(rerouted)} "
                 f"of {len(start_nets)}\n")
    for path, count in violations:
        report.write(f"router violations {count} ({path})\n")
    for title, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved), ("spares used", spares_used)):
        report.write(f"\n{title}\n")
        for name in sorted(names):
            report.write(f"  {name} {final_cells.get(name, start_cells.get(name))[0]}\n")
    report.write("\nrenamed\n")
    for name, old_name in sorted(renamed.items()):
        report.write(f"  {old_name} -> {name}\n")
# FROZEN EXCEPTIONS
# The names as the frozen check prints them, each with its reason on its line. Added cells need
# no entry, and decap and fill are not judged.
if args.frozen:
    def plain(name):
        return name.replace("\\", "")

    groups = [
        ("gate of a replaced cone, removed as dead", sorted(removed)),
        ("reset value changed, released name", sorted(old for old in renamed.values() if not old.startswith("spare_"))),
        ("reset value changed, new name", sorted(name for name, old in renamed.items() if not old.startswith("spare_"))),
        ("spare flop taken by a new register", sorted(old for old in renamed.values() if old.startswith("spare_"))),
        ("new register on a spare flop", sorted(name for name, old in renamed.items() if old.startswith("spare_"))),
        ("resized by the repair", sorted(resized)),
        ("moved by legalization", sorted(moved)),
    ]
    with open(args.frozen, "w") as frozen:
        frozen.write("except = [\n")
        for reason, names in groups:
            frozen.write("".join(f'  "{plain(name)}",  # {reason}\n' for name in names))
        frozen.write("]\n")

# The configuration holds the list between two markers, so that a new ECO layout rewrites it.
BEGIN = "# FROZEN EXCEPTIONS (written by scripts/eco_size.py from the ECO's routed DEF)"
END = "# END OF FROZEN EXCEPTIONS"
if args.config and args.frozen:
    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"eco size: {args.config} has no frozen exception markers")
    lines = open(args.frozen).read()
    text = text[:text.index(BEGIN) + len(BEGIN)] + "\n" + lines + text[text.index(END):]
    with open(args.config, "w") as config:
        config.write(text)

print(open(args.report).read().split("\n\n")[0])
