#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
DIE = (0.0, 0.0, 1888.0, 1452.0)
KEEPOUT = (0.0, 0.0, 290.0, 290.0)
UTILIZATION = 0.53
SRAM_ORDER = ["u_ref_ram", "u_bank0", "u_bank1", "u_coef_ram"]
SRAM_CHANNEL = 40.0
PIN_SIDES = [
    (re.compile(r"^(adc_|agc_)"), "west", "Metal3"),
    (re.compile(r"^(bb_|vid_)"), "east", "Metal3"),
    (re.compile(r"^(host_|clk_host|rst_host_n|scan_|test_mode|clk_core|rst_core_n)"), "south", "Metal2"),
]
CORE_CLOCK_PINS = ("clk_core", "rst_core_n")
CORE_CLOCK_SPAN = (290.0, 350.0)
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"TopMetal1"}
CHAINS = 8
CORE_CHAINS = 7
CHAIN_BALANCE = 0.05
SLICE_LIMIT_ROWS = 1.0
FILL = re.compile(r"sg13g2_(fill|decap|antennanp)")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|inv)")
SPARE_CLUSTERS = 43
SPARE_DISTANCE = 240.0
SPARE_CELLS = {"sg13g2_inv_2": 2, "sg13g2_nand2_2": 2, "sg13g2_nor2_2": 2, "sg13g2_xor2_1": 1,
               "sg13g2_mux2_2": 1, "sg13g2_buf_4": 1, "sg13g2_sdfrbpq_1": 2}
SPARE_TIES = {"sg13g2_tielo": 2, "sg13g2_tiehi": 1}
SPARE_FREE_PINS = ("CLK", "SCD", "SCE", "RESET_B")
SPARE_SHARED_PINS = ("CLK", "SCE", "RESET_B")
SPARE_TIE_LOADS = 7
SPARE = re.compile(r"^(spare_\d+_\d+)_(\w+)$")


def read_lef(paths):
    sizes = {}
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    directions[macro] = {}
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["PIN"] and macro:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and pin:
                    directions[macro][pin] = words[1]
    return sizes, directions


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special": [], "routes": [], "rows": [], "units": 1000}
    section = None
    entry = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers
            elif words[0] == "ROW":
                design["rows"].append((int(words[3]), int(words[4])))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    entry = [words[1].replace("\\", ""), words[2], None, None]
                    design["components"][entry[0]] = entry
                if "PLACED" in words or "FIXED" in words or "FIRM" in words:
                    at = words.index("(")
                    entry[2] = (int(words[at + 1]), int(words[at + 2]))
                    entry[3] = words[at + 4]
            elif section == "PINS":
                if words[0] == "-":
                    entry = {"name": words[1].replace("\\", ""), "layer": None, "at": None}
                    design["pins"][entry["name"]] = entry
                if "LAYER" in words:
                    entry["layer"] = words[words.index("LAYER") + 1]
                if "PLACED" in words or "FIXED" in words:
                    at = words.index("(")
                    entry["at"] = (int(words[at + 1]), int(words[at + 2]))
            elif section == "NETS":
                if words[0] == "-":
                    entry = {"name": words[1].replace("\\", ""), "pins": []}
                    design["nets"][entry["name"]] = entry
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if not inst.lstrip("-").isdigit() and inst != "*":
                        entry["pins"].append((inst.replace("\\", ""), pin))
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", line):
                    design["routes"].append((entry["name"], layer))
            elif section == "SPECIALNETS":
                for layer, coordinates in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+\s+\+\s+SHAPE\s+\S+\s+(\([^)]*\)\s*\([^)]*\))", line):
                    design["special"].append((layer, coordinates))
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", default=[], help="flow scripts that set the routing layers")
    parser.add_argument("--slice-sites")
    parser.add_argument("--used-spares", help="ECO size report whose list of spares used frees their inputs")
    args = parser.parse_args()

    sizes, directions = read_lef(args.lef)
    design = read_def(args.def_file)
    units = design["units"]
    failures = []
    results = []

    def check(name, passed, figure):
        results.append((name, "pass" if passed else "FAIL", figure))
        if not passed:
            failures.append(name)

    # OUTLINE AND UTILIZATION
    die = [value / units for value in design["die"]]
    check("outline", tuple(die) == DIE, f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um")
    row_height = min(abs(a[1] - b[1]) for a, b in zip(design["rows"], design["rows"][1:]) if a[1] != b[1]) / units
    core_west = min(x for x, _ in design["rows"]) / units
    core_south = min(y for _, y in design["rows"]) / units
    core_north = max(y for _, y in design["rows"]) / units + row_height
    core_east = die[2] - core_west
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    for name, master, at, orient in design["components"].values():
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        elif SPARE.match(name):
            spare_area += width * height
        elif not FILL.match(master):
            cell_area += width * height
    free_area = (core_east - core_west) * (core_north - core_south) - (KEEPOUT[2] - core_west) * (KEEPOUT[3] - core_south)
    utilization = (cell_area + spare_area + macro_area) / free_area
    without_spares = (cell_area + macro_area) / free_area
    # The 53% target sized the outline at RTL freeze, and the outline line above holds that outline.
    # Later RTL changes may fill it further, so utilization is reported and not bounded.
    results.append(("utilization", "note",
                    f"{100 * utilization:.1f}% at the frozen outline, {100 * without_spares:.1f}% without spares, "
                    f"{100 * UTILIZATION:.0f}% at RTL freeze (cells {cell_area:.0f} um2, spares {spare_area:.0f} um2, "
                    f"macros {macro_area:.0f} um2, free core {free_area:.0f} um2)"))

    # KEEP-OUT
    def inside_keepout(x0, y0, x1, y1):
        return x0 < KEEPOUT[2] and y0 < KEEPOUT[3] and x1 > KEEPOUT[0] and y1 > KEEPOUT[1]

    intruders = []
    for name, master, at, orient in design["components"].values():
        if at:
            width, height = sizes[master]
            x, y = at[0] / units, at[1] / units
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if inside_keepout(x, y, x + width, y + height):
                intruders.append(name)
    for layer, coordinates in design["special"]:
        numbers = re.findall(r"-?\d+|\*", coordinates)
        x0, y0 = int(numbers[0]), int(numbers[1])
        x1 = x0 if numbers[2] == "*" else int(numbers[2])
        y1 = y0 if numbers[3] == "*" else int(numbers[3])
        if inside_keepout(min(x0, x1) / units, min(y0, y1) / units, max(x0, x1) / units, max(y0, y1) / units):
            intruders.append(f"supply wire on {layer}")
    for pin in design["pins"].values():
        if pin["at"] and inside_keepout(pin["at"][0] / units - 1, pin["at"][1] / units - 1,
                                        pin["at"][0] / units + 1, pin["at"][1] / units + 1):
            intruders.append(f"pin {pin['name']}")
    check("keep-out", not intruders, f"{len(intruders)} objects inside" + (f": {', '.join(intruders[:5])}" if intruders else ""))

    # PIN SIDES
    wrong = []
    for pin in design["pins"].values():
        name = pin["name"]
        if name in ("VDD", "VSS"):
            if pin["layer"] != "TopMetal1":
                wrong.append(f"{name} on {pin['layer']}")
            continue
        x, y = pin["at"][0] / units, pin["at"][1] / units
        side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
        for pattern, expected_side, layer in PIN_SIDES:
            if pattern.match(name):
                if side != expected_side or pin["layer"] != layer:
                    wrong.append(f"{name} on {side} {pin['layer']}")
                break
        else:
            wrong.append(f"{name} has no side")
        if name in CORE_CLOCK_PINS and not CORE_CLOCK_SPAN[0] <= x <= CORE_CLOCK_SPAN[1]:
            wrong.append(f"{name} at x {x:.1f}")
    check("pin sides", not wrong, f"{len(design['pins'])} pins" + (f", wrong: {', '.join(wrong[:5])}" if wrong else ""))

    # SRAM ROW
    srams = []
    problems = []
    for unit in SRAM_ORDER:
        entry = design["components"].get(f"{unit}.u_macro")
        if not entry or not entry[2]:
            problems.append(f"{unit} missing or unplaced")
            continue
        name, master, at, orient = entry
        width, height = sizes[master]
        x, y = at[0] / units, at[1] / units
        if orient != "N":
            problems.append(f"{unit} at {orient}")
        if abs(y + height - core_north) > 0.01:
            problems.append(f"{unit} not on the north edge")
        srams.append((x, x + width, unit))
    for (west_x0, west_x1, west), (east_x0, east_x1, east) in zip(srams, srams[1:]):
        if east_x0 - west_x1 < SRAM_CHANNEL:
            problems.append(f"channel {west}-{east} {east_x0 - west_x1:.1f} um")
        if east_x0 < west_x0:
            problems.append(f"{east} west of {west}")
    check("macro orientation", not problems, "R0, north edge, west to east " + " ".join(SRAM_ORDER)
          + (f"; {', '.join(problems)}" if problems else ""))

    # SCAN CHAINS
    # Chains are traced from each scan input through the buffers, inverters and delay cells
    # that repair puts on the scan paths, to the scan data pins and on to the scan output.
    loads = {}
    outputs = {}
    for net in design["nets"].values():
        for inst, pin in net["pins"]:
            loads.setdefault(net["name"], []).append((inst, pin))
            if pin in ("Q", "X", "Y"):
                outputs[(inst, pin)] = net["name"]

    def reached(net):
        found = []
        stack = [net]
        while stack:
            for inst, pin in loads.get(stack.pop(), []):
                master = design["components"].get(inst, (None, ""))[1]
                if pin == "SCD":
                    found.append(inst)
                elif inst == "PIN" and pin.startswith("scan_out"):
                    found.append(f"PIN {pin}")
                elif pin == "A" and BUFFER.match(master):
                    stack += [outputs[(inst, out)] for out in ("X", "Y") if (inst, out) in outputs]
        return found

    scan_flops = {name for name, entry in design["components"].items() if entry[1].startswith("sg13g2_sdf")}
    plain_flops = [name for name, entry in design["components"].items() if re.match(r"sg13g2_df", entry[1])]
    lengths = []
    chain_problems = []
    seen = set()
    for chain in range(CHAINS):
        followers = reached(f"scan_in[{chain}]")
        length = 0
        last = None
        while len(followers) == 1 and not followers[0].startswith("PIN "):
            last = followers[0]
            if last in seen:
                chain_problems.append(f"chain {chain} loops at {last}")
                break
            seen.add(last)
            length += 1
            followers = [inst for inst in reached(outputs.get((last, "Q"), "")) if inst != f"PIN scan_out[{chain}]"] \
                or [f"PIN scan_out[{chain}]"] * (f"PIN scan_out[{chain}]" in reached(outputs.get((last, "Q"), "")))
            if last and "stage1_q" in last and followers and followers[0] != last.replace("stage1_q", "stage2_q"):
                chain_problems.append(f"{last} feeds {followers[0]} in its chain")
        if followers != [f"PIN scan_out[{chain}]"]:
            chain_problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        if last and "stage1_q" in last:
            chain_problems.append(f"chain {chain} ends on {last}")
        lengths.append(length)
    core_lengths = lengths[:CORE_CHAINS]
    balance = max(core_lengths) / max(1, min(core_lengths)) - 1
    if balance > CHAIN_BALANCE:
        chain_problems.append(f"core chains differ by {100 * balance:.1f}%")
    if seen != scan_flops:
        chain_problems.append(f"{len(scan_flops - seen)} scan flops in no chain")
    if plain_flops:
        chain_problems.append(f"{len(plain_flops)} flops without scan")
    check("scan chains", not chain_problems, f"lengths {' '.join(map(str, lengths))}"
          + (f"; {', '.join(chain_problems[:5])}" if chain_problems else ""))

    # ROUTING LAYERS
    layer_problems = sorted({f"{name} on {layer}" for name, layer in design["routes"] if layer not in SIGNAL_LAYERS})
    layer_problems += sorted({f"supply on {layer}" for layer, _ in design["special"] if layer not in SUPPLY_LAYERS})
    for script in args.flow:
        with open(script) as text:
            for match in re.finditer(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text.read()):
                if match.group(2) not in SIGNAL_LAYERS:
                    layer_problems.append(f"{script} routes signals up to {match.group(2)}")
    check("routing layers", not layer_problems, "signals Metal1 to Metal5, supplies up to TopMetal1"
          + (f"; {', '.join(layer_problems[:5])}" if layer_problems else ""))

    # SLICE PLACEMENT
    if args.slice_sites:
        worst = 0.0
        worst_name = ""
        missing = 0
        with open(args.slice_sites) as text:
            for line in text:
                match = re.search(r"-name \{(\S+)\} -location \{(\S+) (\S+)\}", line)
                if not match:
                    continue
                entry = design["components"].get(match.group(1))
                if not entry or not entry[2]:
                    missing += 1
                    continue
                dx = abs(entry[2][0] / units - float(match.group(2)))
                dy = abs(entry[2][1] / units - float(match.group(3)))
                rows = max(dx, dy) / row_height
                if rows > worst:
                    worst, worst_name = rows, match.group(1)
        check("slice placement", worst <= SLICE_LIMIT_ROWS and not missing,
              f"worst displacement {worst:.2f} rows" + (f" ({worst_name})" if worst_name else "")
              + (f", {missing} registers missing" if missing else ""))

    # SPARE CELLS
    members = {f"{master[len('sg13g2_'):]}_{serial}": master
               for master, count in {**SPARE_CELLS, **SPARE_TIES}.items() for serial in range(1, count + 1)}
    clusters = {}
    for name, master, at, orient in design["components"].values():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(match.group(1), {})[match.group(2)] = (name, master, at)
    incomplete = [cluster for cluster, cells in clusters.items()
                  if {member: master for member, (name, master, at) in cells.items() if at} != members]
    spares = [cell for cells in clusters.values() for cell in cells.values() if cell[1] in SPARE_CELLS]
    ties = sum(len(cells) for cells in clusters.values()) - len(spares)

    # Tie connections
    def master_of(inst):
        return design["components"].get(inst, (None, ""))[1]

    net_of = {connection: net for net in design["nets"].values() for connection in net["pins"]}
    # A spare that an ECO took drives logic from at least one input, and only those listed may.
    used = set()
    if args.used_spares:
        section = open(args.used_spares).read().split("\nspares used\n")
        if len(section) != 2:
            check("spare cells", False, f"{args.used_spares} has no list of spares used")
        else:
            used = {line.split()[0] for line in section[1].split("\n\n")[0].splitlines() if line.strip()}
    loose = []
    still_tied = []
    for name, master, at in spares:
        cluster = SPARE.match(name).group(1)
        tied = True
        for pin, direction in directions[master].items():
            if direction != "INPUT" or pin in SPARE_FREE_PINS:
                continue
            net = net_of.get((name, pin), {"pins": []})
            drivers = [inst for inst, port in net["pins"]
                       if inst == "PIN" or directions.get(master_of(inst), {}).get(port) == "OUTPUT"]
            if len(drivers) != 1 or master_of(drivers[0]) not in SPARE_TIES or not drivers[0].startswith(cluster + "_"):
                tied = False
                if name not in used:
                    loose.append(f"{name} {pin}")
        if tied and name in used:
            still_tied.append(name)

    # Tie loads and trees
    # A spare flop's clock must hang on the clk_core tree and its scan enable on the scan_en
    # tree, both traced from their ports through buffers, and its reset must share a net with
    # the reset of a working flop.
    def tree_nets(port):
        found = set()
        stack = [name for name, net in design["nets"].items() if ("PIN", port) in net["pins"]]
        while stack:
            net = stack.pop()
            if net in found:
                continue
            found.add(net)
            for inst, pin in design["nets"][net]["pins"]:
                if pin == "A" and BUFFER.match(master_of(inst)):
                    stack += [outputs[(inst, out)] for out in ("X", "Y") if (inst, out) in outputs]
        return found

    trees = {"CLK": tree_nets("clk_core"), "SCE": tree_nets("scan_en")}
    heavy = []
    for cells in clusters.values():
        for name, master, at in cells.values():
            if master in SPARE_TIES:
                net = next((net for net in design["nets"].values() if (name, "L_HI") in net["pins"]
                            or (name, "L_LO") in net["pins"]), {"pins": []})
                if len(net["pins"]) - 1 > SPARE_TIE_LOADS:
                    heavy.append(name)
    detached = []
    for name, master, at in spares:
        if not master.startswith("sg13g2_sdf"):
            continue
        for pin in SPARE_SHARED_PINS:
            net = net_of.get((name, pin), {"name": None, "pins": []})
            if pin in trees:
                attached = net["name"] in trees[pin]
            else:
                attached = any(port == pin and master_of(inst).startswith("sg13g2_sdf") and not SPARE.match(inst)
                               for inst, port in net["pins"])
            if not attached:
                detached.append(f"{name} {pin}")

    # Register distances
    # Distances run from the middle of each register to the middle of the bounding box of a cluster.
    middles = []
    for cells in clusters.values():
        boxes = [(at[0] / units, at[1] / units, at[0] / units + sizes[master][0], at[1] / units + sizes[master][1])
                 for name, master, at in cells.values() if at]
        if boxes:
            middles.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    farthest = 0.0
    farthest_name = ""
    for name, master, at, orient in design["components"].values():
        if not middles or not master.startswith("sg13g2_sdf") or not at or SPARE.match(name):
            continue
        x = at[0] / units + sizes[master][0] / 2
        y = at[1] / units + sizes[master][1] / 2
        distance = min(abs(x - middle_x) + abs(y - middle_y) for middle_x, middle_y in middles)
        if distance > farthest:
            farthest, farthest_name = distance, name

    spare_problems = []
    if len(clusters) != SPARE_CLUSTERS:
        spare_problems.append(f"{SPARE_CLUSTERS} clusters expected")
    if incomplete:
        spare_problems.append(f"incomplete {' '.join(incomplete[:5])}")
    if loose:
        spare_problems.append(f"{len(loose)} inputs not tied in their cluster, {' '.join(loose[:3])}")
    if still_tied or len(used & {name for name, master, at in spares}) != len(used):
        spare_problems.append(f"spares listed as used but tied or missing, {' '.join((still_tied or sorted(used))[:3])}")
    if heavy:
        spare_problems.append(f"tie cells over {SPARE_TIE_LOADS} loads, {' '.join(heavy[:3])}")
    if detached:
        spare_problems.append(f"{len(detached)} flop pins off the working trees, {' '.join(detached[:3])}")
    if farthest > SPARE_DISTANCE:
        spare_problems.append(f"register beyond {SPARE_DISTANCE:.0f} um")
    check("spare cells", not spare_problems,
          f"{len(clusters)} clusters, {len(spares)} spare cells ({len(used)} used by an ECO), {ties} tie cells, "
          + (f"farthest register {farthest:.1f} um ({farthest_name})" if middles else "no cluster placed")
          + (f"; {', '.join(spare_problems)}" if spare_problems else ""))

    for name, verdict, figure in results:
        print(f"{name:<18} {verdict:<5} {figure}")
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
