#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict, deque

LIMIT = 7
# The NCO phase register loads only on an accepted ADC sample, which comes
# every second cycle, so one cycle of waiting is added to the register stages.
VALID_WAIT = 1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


# LIBERTY
class Cell:
    def __init__(self):
        self.inputs = set()
        self.outputs = set()
        self.skipped = set()  # clock and scan pins
        self.register = False
        self.stop = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        for line in text.splitlines():
            opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
            if opened:
                kind, name = opened.groups()
                if kind == "cell":
                    cell = cells.setdefault(name, Cell())
                    cell_depth = depth + 1
                elif cell and kind == "pin":
                    pin = name
                    pin_depth = depth + 1
                elif cell and kind in ("ff", "latch"):
                    cell.register = True
                elif cell and kind == "statetable":
                    cell.stop = True
            elif cell and re.search(r"clock_gating_integrated_cell\s*:", line):
                cell.stop = True
            elif cell and pin:
                direction = re.search(r"direction\s*:\s*\"?(\w+)", line)
                if direction:
                    (cell.outputs if direction.group(1) == "output" else cell.inputs).add(pin)
                if re.search(r"\bclock\s*:\s*\"?true", line):
                    cell.skipped.add(pin)
                if re.search(r"signal_type\s*:\s*\"?test_scan_(in|enable)\b", line):
                    cell.skipped.add(pin)
            depth += line.count("{") - line.count("}")
            if pin and depth < pin_depth:
                pin = None
            if cell and depth < cell_depth:
                cell = None
                pin = None
    return cells


# NETLIST
def net_name(tokens, position):
    """Returns the net at tokens[position] and the position after it."""
    token = tokens[position]
    if token == "{" or re.match(r"\d", token) or token == ")":
        depth = 0
        while True:
            if tokens[position] in "({":
                depth += 1
            elif tokens[position] in ")}":
                if depth == 0:
                    return None, position
                depth -= 1
            position += 1
            if depth == 0 and tokens[position - 1] == "}":
                return None, position
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name = f"{name}[{tokens[position + 1]}]"
        position += 3
    return name, position


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)

    modules = 0
    instances = []
    assigns = []
    keywords = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "endmodule"}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            modules += 1
            position = tokens.index(";", position) + 1
        elif token in keywords:
            position = position + 1 if token == "endmodule" else tokens.index(";", position) + 1
        elif token == "assign":
            left, after = net_name(tokens, position + 1)
            right, after = net_name(tokens, after + 1)
            if left and right:
                assigns.append((right, left))
            position = tokens.index(";", position) + 1
        else:
            cell = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0 and tokens[position - 1] == ")":
                        break
            name = tokens[position][1:] if tokens[position].startswith("\\") else tokens[position]
            position += 2
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    net, position = net_name(tokens, position + 3)
                    if net:
                        pins[pin] = net
                    position += 1
                else:
                    position += 1
            position += 1
            if tokens[position] == ";":
                position += 1
            instances.append((cell, name, pins))
    return modules, instances, assigns


# REGISTER GRAPH
def register_group(name):
    name = re.sub(r"\$.*$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"_reg(_\d+_)?$", "", name)
    return name


def build_graph(cells, instances, assigns):
    loads = defaultdict(list)
    drives = {}
    unknown = set()
    for index, (cell_name, name, pins) in enumerate(instances):
        cell = cells.get(cell_name)
        if cell is None:
            unknown.add(cell_name)
            continue
        for pin, net in pins.items():
            if pin in cell.outputs:
                drives.setdefault(index, []).append(net)
            elif pin in cell.inputs and pin not in cell.skipped:
                loads[net].append(index)
    for source, target in assigns:
        loads[source].append(("assign", target))
    return loads, drives, unknown


def fanout_registers(start, instances, cells, loads, drives):
    """Registers whose data inputs are reached from `start` through logic only."""
    found = set()
    seen = set()
    queue = deque(drives.get(start, []))
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for load in loads.get(net, []):
            if isinstance(load, tuple):
                queue.append(load[1])
                continue
            cell = cells[instances[load][0]]
            if cell.register:
                found.add(load)
            elif not cell.stop:
                queue.extend(drives.get(load, []))
    return found


def stage_graph(sources, targets, instances, cells, loads, drives):
    edges = defaultdict(set)
    queue = deque(sources)
    visited = set(sources)
    while queue:
        register = queue.popleft()
        group = register_group(instances[register][1])
        for reached in fanout_registers(register, instances, cells, loads, drives):
            edges[group].add(register_group(instances[reached][1]))
            if reached not in visited and reached not in targets and reached not in sources:
                visited.add(reached)
                queue.append(reached)
    return edges


def simple_paths(edges, source, target):
    reverse = defaultdict(set)
    for group, nexts in edges.items():
        for following in nexts:
            reverse[following].add(group)
    useful = {target}
    queue = deque([target])
    while queue:
        group = queue.popleft()
        for previous in reverse[group]:
            if previous not in useful and previous != source:
                useful.add(previous)
                queue.append(previous)

    paths = []
    stack = [(source, [source])]
    while stack:
        group, path = stack.pop()
        for following in edges.get(group, ()):
            if following == target:
                paths.append(path + [target])
            elif following in useful and following not in path:
                stack.append((following, path + [following]))
    return paths


def pattern(unit, register):
    return re.compile(rf"(^|[./]){re.escape(unit)}[./](.*[./])?{re.escape(register)}$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat gate-level Verilog netlist")
    parser.add_argument("--liberty", action="append", help="cell library (repeat for several)")
    parser.add_argument("--source", default="u_cpll.phase_error_q")
    parser.add_argument("--target", default="u_nco.phase_q")
    args = parser.parse_args()

    liberty = args.liberty
    if not liberty:
        root = os.environ.get("PDK_ROOT", "/opt/pdk")
        liberty = [f"{root}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    cells = read_liberty(liberty)
    modules, instances, assigns = read_netlist(args.netlist)
    if modules != 1:
        print(f"carrier loop: the netlist holds {modules} modules and must be flat")
        return 1
    loads, drives, unknown = build_graph(cells, instances, assigns)
    if unknown:
        print(f"carrier loop: cells without a library view taken as path ends: {' '.join(sorted(unknown))}")

    source_pattern = pattern(*args.source.rsplit(".", 1))
    target_pattern = pattern(*args.target.rsplit(".", 1))
    registers = [i for i, (cell, _, _) in enumerate(instances) if cell in cells and cells[cell].register]
    sources = {i for i in registers if source_pattern.search(register_group(instances[i][1]))}
    targets = {i for i in registers if target_pattern.search(register_group(instances[i][1]))}
    source_groups = {register_group(instances[i][1]) for i in sources}
    target_groups = {register_group(instances[i][1]) for i in targets}
    if len(source_groups) != 1 or len(target_groups) != 1:
        print(f"carrier loop: expected one register for each end, found {sorted(source_groups)} "
              f"and {sorted(target_groups)}")
        return 1
    source_group = source_groups.pop()
    target_group = target_groups.pop()
    print(f"carrier loop: {len(sources)} flops of {source_group}, {len(targets)} flops of {target_group}")

    edges = stage_graph(sources, targets, instances, cells, loads, drives)
    paths = simple_paths(edges, source_group, target_group)
    if not paths:
        print("carrier loop: no register path between the two registers")
        return 1
    paths.sort(key=len)
    shortest = len(paths[0]) - 1
    longest = len(paths[-1]) - 1
    print(f"carrier_loop_stages shortest {shortest} longest {longest} over {len(paths)} paths")
    print("longest path: " + " -> ".join(paths[-1]))
    cycles = longest + VALID_WAIT
    print(f"carrier_loop_cycles {cycles}")
    if cycles > LIMIT:
        print(f"carrier loop: {cycles} cycles exceeds the limit of {LIMIT}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
