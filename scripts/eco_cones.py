#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import random
import re
import select
import shlex
import subprocess
import sys
import time
from collections import defaultdict

parser = argparse.ArgumentParser(description="Compare the register fan-in cones of two syntheses and write the patch "
                                 "that brings the changed cones into a routed layout.")
parser.add_argument("--old", required=True, help="netlist of the released synthesis")
parser.add_argument("--new", required=True, help="netlist of the changed synthesis")
parser.add_argument("--routed", required=True, help="netlist written from the released layout")
parser.add_argument("--cell-lib", required=True, help="Liberty of the standard cells")
parser.add_argument("--macro-lib", nargs="*", default=[], help="Liberty of the macros")
parser.add_argument("--prefix", default="eco_", help="prefix of the names of new cells and nets")
parser.add_argument("--solver", default="yices-smt2 --incremental", help="SMT-LIB solver that reads commands on its input")
parser.add_argument("--candidates", type=int, default=8, help="reference nets tried for each new net")
parser.add_argument("--cone-limit", type=int, default=400, help="gates of each side of a proof")
parser.add_argument("--proof-seconds", type=float, default=5, help="time for one proof by the solver")
parser.add_argument("--solver-seconds", type=float, default=300, help="time for all proofs by the solver of one comparison")
parser.add_argument("--patterns", type=int, default=2048, help="random patterns of the simulation")
parser.add_argument("--unproven", choices=("patch", "keep"), default="patch",
                    help="endpoints whose cones agree on every pattern but were not proved equal: patch them, "
                         "or keep the released logic and leave them to the equivalence check")
parser.add_argument("--patch", required=True, help="Tcl file with the patch for the layout stage")
parser.add_argument("--report", required=True)
args = parser.parse_args()
started = time.time()


# LIBERTY
# Directions, output functions, clock pins and the pins that clear or preset a register.
class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.sequential = False
        self.direction = {}
        self.function = {}
        self.control = set()

    def pin_direction(self, pin):
        return self.direction.get(pin, self.direction.get(re.sub(r"\[.*$", "", pin)))


def read_liberty(path, macro, cells):
    group = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable)\s*\((.*)\)\s*\{")
    attribute = re.compile(r"^\s*(direction|function|clock|clear|preset)\s*:\s*\"?([^\";]*)\"?")
    stack = []
    cell = None
    for line in open(path):
        match = group.match(line)
        opened = line.count("{")
        if match:
            kind, name = match[1], match[2].strip().strip('"')
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name, macro))
            elif kind in ("ff", "latch", "statetable") and cell:
                cell.sequential = True
            stack.append((kind, name))
            opened -= 1
        else:
            match = attribute.match(line)
            if match and cell and stack:
                key, value = match[1], match[2].strip()
                kind, name = stack[-1]
                if kind in ("pin", "bus"):
                    if key == "direction":
                        cell.direction[name] = value
                    elif key == "function":
                        cell.function[name] = value
                    elif key == "clock" and value == "true":
                        cell.control.add(name)
                elif kind in ("ff", "latch") and key in ("clear", "preset"):
                    cell.control.update(re.findall(r"[A-Za-z_]\w*", value))
        stack.extend([("", "")] * opened)
        for _ in range(line.count("}")):
            if stack and stack.pop()[0] == "cell":
                cell = None


cells = {}
read_liberty(args.cell_lib, False, cells)
for path in args.macro_lib:
    read_liberty(path, True, cells)


# CELL FUNCTIONS
# Liberty functions are parsed once into trees, which give the simulation, the proofs and the
# pin symmetries. OR binds weakest, then XOR, then AND, then NOT.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^&|()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def level(operators, below, name):
        terms = [below()]
        while peek() in operators:
            take()
            terms.append(below())
        return terms[0] if len(terms) == 1 else (name, terms)

    def unary():
        if peek() == "!":
            take()
            return ("not", [unary()])
        token = take()
        if token == "(":
            tree = either()
            take()
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while peek() == "'":
            take()
            tree = ("not", [tree])
        return tree

    def both():
        return level(("*", "&"), unary, "and")

    def exclusive():
        return level(("^",), both, "xor")

    def either():
        return level(("+", "|"), exclusive, "or")

    return either()


def python_of(tree):
    kind, value = tree
    if kind == "pin":
        return f"v[{value!r}]"
    if kind == "const":
        return "-1" if value else "0"
    if kind == "not":
        return f"(~{python_of(value[0])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_of(term) for term in value) + ")"


def smt_of(tree, names):
    kind, value = tree
    if kind == "pin":
        return names[value]
    if kind == "const":
        return "true" if value else "false"
    if kind == "not":
        return f"(not {smt_of(value[0], names)})"
    return f"({kind} " + " ".join(smt_of(term, names) for term in value) + ")"


function_cache = {}


def function_of(master, output):
    key = (master, output)
    if key not in function_cache:
        tree = parse_function(cells[master].function[output])
        code = compile(python_of(tree), master, "eval")
        function_cache[key] = (tree, lambda values, code=code: eval(code, {}, {"v": values}))
    return function_cache[key]


def inputs_of(cell):
    return [pin for pin, direction in cell.direction.items() if direction == "input"]


def outputs_of(cell):
    return [pin for pin, direction in cell.direction.items() if direction == "output"]


# Inputs that the function lets swap, such as the two of a NAND, are put in a fixed order, so
# that a cone that synthesis wired with its inputs swapped still compares equal.
symmetry_cache = {}


def symmetries(master, output):
    key = (master, output)
    if key not in symmetry_cache:
        pins = inputs_of(cells[master])
        _, function = function_of(master, output)
        rows = list(itertools.product((0, 1), repeat=len(pins)))
        table = [function(dict(zip(pins, row))) & 1 for row in rows]
        found = []
        for order in itertools.permutations(range(len(pins))):
            if all(function(dict(zip(pins, [row[index] for index in order]))) & 1 == value for row, value in zip(rows, table)):
                found.append(order)
        symmetry_cache[key] = found
    return symmetry_cache[key]


# A gate whose output equals its only input is a buffer and is looked through.
kind_cache = {}


def kind_of(master):
    if master not in kind_cache:
        cell = cells.get(master)
        if cell is None:
            sys.exit(f"eco cones: no Liberty view of {master}")
        pins, outputs = inputs_of(cell), outputs_of(cell)
        if cell.macro:
            kind = "macro"
        elif cell.sequential:
            kind = "register"
        elif not pins and len(outputs) == 1 and cell.function.get(outputs[0]) in ("0", "1"):
            kind = "tie"
        elif len(pins) == 1 and len(outputs) == 1 and cell.function.get(outputs[0]) == pins[0]:
            kind = "buffer"
        else:
            kind = "gate"
        kind_cache[master] = kind
    return kind_cache[master]


def family(master):
    return re.sub(r"_\d+$", "", master)


# NETLISTS
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ITEM = re.compile(r"\\\S+\s|[^,{}\s]+")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
REGISTER_SUFFIX = re.compile(r"^(.*?)(\$_[A-Z]+_[A-Z0-9]+_)?$")


def plain(name):
    return name.strip().lstrip("\\")


def register_base(name):
    return REGISTER_SUFFIX.match(name).group(1)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:]
        self.inputs, self.outputs = [], []
        for direction, high, low, names in PORT.findall(body):
            for name in names.split(","):
                name = name.strip()
                if high:
                    bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                else:
                    bits = [name]
                (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.alias = {plain(left): plain(right) for left, right in ASSIGN.findall(body)}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, connections in INSTANCE.findall(body):
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if master.startswith(("sg13g2_decap", "sg13g2_fill", "sg13g2_antenna")):
                continue
            name = plain(name)
            cell = cells.get(master)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = ITEM.findall(net)
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = plain(bit)
                elif net:
                    pins[pin] = plain(net)
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                direction = cell.pin_direction(pin) if cell else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(port, ("", port))
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if kind_of(master) == "register":
                self.registers[register_base(name)] = name

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    # The origin of a net: a named source, a buffer or a gate, with the nets it reads.
    def origin(self, net):
        net = self.net(net)
        if net in ("1'b0", "1'b1"):
            return ("constant", net[-1]), []
        if net not in self.driver:
            return ("undriven", net), []
        name, pin = self.driver[net]
        if not name:
            return ("port", pin), []
        master, pins = self.instances[name]
        kind = kind_of(master)
        if kind == "tie":
            return ("constant", cells[master].function[pin]), []
        if kind == "macro":
            return ("macro", name, pin), []
        if kind == "register":
            return ("register", register_base(name), pin, polarity(name)), []
        reads = [self.net(pins.get(input_pin, "1'b0")) for input_pin in inputs_of(cells[master])]
        return (kind, name, pin), reads

    # Nets in an order where every net comes after the nets its gate reads.
    def order(self):
        done = set()
        result = []
        for start in list(self.driver) + self.outputs:
            start = self.net(start)
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    result.append(net)
                    continue
                stack.append((net, True))
                for read in self.origin(net)[1]:
                    if read not in done:
                        stack.append((read, False))
        return result


# REGISTER POLARITY
# Synthesis keeps a register that resets to one as its complement in a flop that resets to
# zero. The reset value in the name's suffix therefore tells what the flop's output holds.
def polarity(name):
    suffix = REGISTER_SUFFIX.match(name).group(2) or ""
    match = re.match(r"\$_(DFFE?)_([PN01]+)_$", suffix)
    if not suffix:
        return "0"
    if not match:
        return suffix
    kind, flags = match.groups()
    has_reset = len(flags) == (3 if kind == "DFF" else 4)
    return flags[2] if has_reset else "0"


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()


old = Netlist(args.old)
new = Netlist(args.new)
routed = Netlist(args.routed)
new_order = new.order()


# SIMULATION
# Every netlist runs the same random patterns, with each named source (register output,
# port, macro output) given the same values in all.
mask = (1 << args.patterns) - 1


def source_pattern(origin):
    if origin[0] == "constant":
        return mask if origin[1] == "1" else 0
    seed = hashlib.blake2b(repr(origin).encode(), digest_size=16).digest()
    return random.Random(seed).getrandbits(args.patterns)


def simulate(netlist, order):
    values = {}
    for net in order:
        origin, reads = netlist.origin(net)
        if origin[0] == "buffer":
            values[net] = values[reads[0]]
        elif origin[0] == "gate":
            master, pins = netlist.instances[origin[1]]
            _, function = function_of(master, origin[2])
            values[net] = function(dict(zip(inputs_of(cells[master]), (values[read] for read in reads)))) & mask
        else:
            values[net] = source_pattern(origin)
    return values


new_values = simulate(new, new_order)


# STRUCTURAL KEYS
# A net's key is a digest of its cone down to the named sources. Buffers pass their input's
# key through. Equal keys mean equal structure, so equal function, with no proof needed.
def gate_key(master, pin, reads, keys):
    values = [keys[read] for read in reads]
    canonical = min(tuple(values[index] for index in order) for order in symmetries(master, pin))
    return digest(family(master), pin, canonical)


def structural_keys(netlist, order):
    keys = {}
    for net in order:
        origin, reads = netlist.origin(net)
        if origin[0] == "buffer":
            keys[net] = keys[reads[0]]
        elif origin[0] == "gate":
            keys[net] = gate_key(netlist.instances[origin[1]][0], origin[2], reads, keys)
        else:
            keys[net] = digest(*origin)
    return keys


# PROOFS
# Where the keys differ but the patterns agree, the two cones are compared over a common cut:
# the reference nets that earlier new nets were matched to, and the named sources. A small
# cut is proved by trying every value, a larger one by a solver that reads SMT-LIB on a
# pipe. Treating the cut as free can only fail a proof, never pass a wrong one.
def local_cone(netlist, net, leaf, limit):
    gates, leaves, seen = [], {}, set()
    stack = [(net, False)]
    while stack:
        current, expanded = stack.pop()
        if expanded:
            gates.append(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        origin, reads = netlist.origin(current)
        name = leaf(current, origin) if current != net or origin[0] not in ("gate", "buffer") else None
        if name is not None:
            leaves[current] = name
            continue
        if len(gates) + len(stack) > limit:
            return None
        stack.append((current, True))
        stack.extend((read, False) for read in reads)
    return gates, leaves


def evaluate(netlist, gates, leaves, values, combine):
    result = {net: values[name] for net, name in leaves.items()}
    for net in gates:
        origin, reads = netlist.origin(net)
        if origin[0] == "buffer":
            result[net] = result[reads[0]]
        else:
            master = netlist.instances[origin[1]][0]
            result[net] = combine(master, origin[2], [result[read] for read in reads])
    return result


def gate_value(master, pin, values, width):
    _, function = function_of(master, pin)
    return function(dict(zip(inputs_of(cells[master]), values))) & width


class Solver:
    def __init__(self, command, reference):
        self.command = command
        self.reference = reference
        self.process = None
        self.declared = {}
        self.queries = {"unsat": 0, "sat": 0, "unknown": 0, "skipped": 0}
        self.spent = 0.0

    def send(self, text):
        if self.process is None:
            try:
                self.process = subprocess.Popen(shlex.split(self.command), stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                                text=True, bufsize=1)
            except OSError as error:
                sys.exit(f"eco cones: solver {self.command} cannot start: {error}")
            self.process.stdin.write("(set-logic QF_UF)\n")
        self.process.stdin.write(text + "\n")

    # Definitions stay with the solver, so each cone is sent once. A new net that is already
    # matched stands for its reference net.
    def variable(self, side, net, netlist, matched):
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.declared:
                stack.pop()
                continue
            if side == "new" and current in matched:
                self.declared[(side, current)] = self.variable("old", matched[current], self.reference, {})
                stack.pop()
                continue
            origin, reads = netlist.origin(current)
            missing = [read for read in reads if (side, read) not in self.declared]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            if origin[0] == "buffer":
                self.declared[(side, current)] = self.declared[(side, reads[0])]
            elif origin[0] == "gate":
                name = f"v{len(self.declared)}"
                master = netlist.instances[origin[1]][0]
                tree, _ = function_of(master, origin[2])
                pins = dict(zip(inputs_of(cells[master]), (self.declared[(side, read)] for read in reads)))
                self.send(f"(declare-fun {name} () Bool)(assert (= {name} {smt_of(tree, pins)}))")
                self.declared[(side, current)] = name
            elif origin[0] == "constant":
                self.declared[(side, current)] = "true" if origin[1] == "1" else "false"
            else:
                if ("source", origin) not in self.declared:
                    self.declared[("source", origin)] = f"s{len(self.declared)}"
                    self.send(f"(declare-fun {self.declared[('source', origin)]} () Bool)")
                self.declared[(side, current)] = self.declared[("source", origin)]
        return self.declared[(side, net)]

    def equal(self, new_net, old_net, matched):
        if self.spent > args.solver_seconds:
            self.queries["skipped"] += 1
            return False
        started = time.time()
        try:
            return self.query(new_net, old_net, matched)
        finally:
            self.spent += time.time() - started

    def query(self, new_net, old_net, matched):
        left = self.variable("new", new_net, new, matched)
        right = self.variable("old", old_net, self.reference, {})
        self.send(f"(push 1)(assert (not (= {left} {right})))(check-sat)(pop 1)")

        # A proof that runs out of time counts as failed, and the solver starts again empty,
        # so that one hard cone costs a copied gate and not the run. Past the time for all
        # proofs the solver is no longer asked.
        ready, _, _ = select.select([self.process.stdout], [], [], args.proof_seconds)
        if not ready:
            self.process.kill()
            self.process.wait()
            self.process = None
            self.declared = {}
            self.queries["unknown"] += 1
            return False
        answer = self.process.stdout.readline().strip()
        if answer not in self.queries:
            sys.exit(f"eco cones: solver answered {answer!r}")
        self.queries[answer] += 1
        return answer == "unsat"

    def close(self):
        if self.process:
            self.process.stdin.close()
            self.process.wait()


# MATCHING
# New nets are matched to the nets of a reference netlist: first the released synthesis, to
# find the endpoints that changed, then the routed layout, whose nets the patch reuses, since
# repair may have changed which function a gate of a synthesis name drives. New nets are
# taken in order. A new net matches a reference net with the same key, or, failing that,
# one with the same patterns that is proved equal. Candidates that read the most of the same
# reference nets are tried first.
class Matching:
    def __init__(self, reference):
        self.reference = reference
        self.order = reference.order()
        self.values = simulate(reference, self.order)
        self.keys = structural_keys(reference, self.order)
        self.by_key = {}
        self.by_value = defaultdict(list)
        self.readers = defaultdict(list)
        for net in self.order:
            self.by_key.setdefault(self.keys[net], net)
            origin, reads = reference.origin(net)
            if origin[0] not in ("buffer", "port"):
                self.by_value[self.values[net]].append(net)
            for read in reads:
                self.readers[read].append(net)
        self.solver = Solver(args.solver, reference)
        self.new_keys = {}
        self.matched = {}
        self.images = set()
        self.proved = 0
        self.exhaustive = 0

    def exhaustive_equal(self, new_net, old_net, new_side, old_side):
        leaves = sorted(set(new_side[1].values()) | set(old_side[1].values()), key=repr)
        if len(leaves) > 14:
            return None
        width = (1 << (1 << len(leaves))) - 1
        values = {}
        for index, leaf in enumerate(leaves):
            if leaf[0] == "constant":
                values[leaf] = width if leaf[1] == "1" else 0
                continue
            block = 1 << index
            unit = ((1 << block) - 1) << block
            values[leaf] = sum(unit << start for start in range(0, 1 << len(leaves), 2 * block))
        combine = lambda master, pin, inputs: gate_value(master, pin, inputs, width)
        self.exhaustive += 1
        return evaluate(new, *new_side, values, combine)[new_net] == evaluate(self.reference, *old_side, values, combine)[old_net]

    def prove(self, new_net, old_net):
        # First both sides stop at matched nets, and a cut net that only one side reaches is
        # opened on both, until the cuts agree. Equal values over that cut prove the match.
        opened = set()

        def new_leaf(net, origin):
            if origin[0] not in ("gate", "buffer"):
                return origin
            return ("key", self.new_keys[net]) if net in self.matched and self.new_keys[net] not in opened else None

        def old_leaf(net, origin):
            if origin[0] not in ("gate", "buffer"):
                return origin
            return ("key", self.keys[net]) if self.keys[net] in self.images and self.keys[net] not in opened else None

        for _ in range(8):
            new_side = local_cone(new, new_net, new_leaf, args.cone_limit)
            old_side = local_cone(self.reference, old_net, old_leaf, args.cone_limit)
            if new_side is None or old_side is None:
                break
            cut = {leaf for leaf in new_side[1].values() if leaf[0] == "key"} ^ {leaf for leaf in old_side[1].values() if leaf[0] == "key"}
            if not cut:
                if self.exhaustive_equal(new_net, old_net, new_side, old_side):
                    return True
                break
            opened.update(leaf[1] for leaf in cut)

        # Different values over the cut may come from a cut net that depends on another one.
        # Small cones are then settled over the named sources alone, the rest by the solver.
        source = lambda net, origin: origin if origin[0] not in ("gate", "buffer") else None
        new_side = local_cone(new, new_net, source, args.cone_limit)
        old_side = local_cone(self.reference, old_net, source, args.cone_limit)
        if new_side is not None and old_side is not None:
            result = self.exhaustive_equal(new_net, old_net, new_side, old_side)
            if result is not None:
                return result
        return self.solver.equal(new_net, old_net, self.matched)

    def same_function(self, new_net, old_net):
        if new.origin(new_net)[0][0] not in ("gate", "buffer") and self.reference.origin(old_net)[0][0] not in ("gate", "buffer"):
            return False
        return self.prove(new_net, old_net)

    def run(self, nets):
        for net in nets:
            origin, reads = new.origin(net)
            if origin[0] == "buffer":
                self.new_keys[net] = self.new_keys[reads[0]]
                if reads[0] in self.matched:
                    self.matched[net] = self.matched[reads[0]]
                continue
            if origin[0] != "gate":
                self.new_keys[net] = digest(*origin)
                continue
            key = gate_key(new.instances[origin[1]][0], origin[2], reads, self.new_keys)
            self.new_keys[net] = key
            if key in self.by_key:
                self.matched[net] = self.by_key[key]
                self.images.add(key)
                continue
            value = new_values[net]
            if value not in self.by_value:
                continue
            inputs = {self.matched[read] for read in reads if read in self.matched}
            master = new.instances[origin[1]][0]
            near = {reader for read in inputs for reader in self.readers.get(read, ()) if self.values[reader] == value}

            def closeness(old_net):
                old_origin, old_reads = self.reference.origin(old_net)
                same = old_origin[0] == "gate" and family(self.reference.instances[old_origin[1]][0]) == family(master)
                return (-len(inputs & set(old_reads)), not same)

            candidates = sorted(near, key=closeness)[:args.candidates]
            candidates += [old_net for old_net in self.by_value[value][:args.candidates] if old_net not in near]
            timeouts = self.solver.queries["unknown"]
            for old_net in candidates[:args.candidates]:
                if self.solver.queries["unknown"] > timeouts:
                    break
                if self.prove(net, old_net):
                    self.matched[net] = old_net
                    self.images.add(self.keys[old_net])
                    self.new_keys[net] = self.keys[old_net]
                    self.proved += 1
                    break


release = Matching(old)
release.run(new_order)
old_keys = release.keys
new_keys = release.new_keys


# ENDPOINTS
# Data inputs of registers and clock gates, output ports and macro inputs. The clock and
# the asynchronous clear of a register are compared too, but the patch cannot change them.
def key_of(netlist, keys, net):
    net = netlist.net(net)
    return keys[net] if net in keys else digest(*netlist.origin(net)[0])


def endpoints(netlist, keys):
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        kind = kind_of(master)
        if kind not in ("register", "macro"):
            continue
        base = register_base(name) if kind == "register" else name
        for pin in inputs_of(cell) if not cell.macro else [pin for pin in pins if cell.pin_direction(pin) == "input"]:
            if pin not in pins:
                continue
            role = "control" if pin in cell.control or re.sub(r"\[.*$", "", pin) in cell.control else "data"
            found[(kind, base, pin)] = (role, key_of(netlist, keys, pins[pin]), netlist.net(pins[pin]))
    for port in netlist.outputs:
        found[("port", port, "")] = ("data", key_of(netlist, keys, port), netlist.net(port))
    return found


old_ends = endpoints(old, old_keys)
new_ends = endpoints(new, new_keys)

added_registers = sorted(set(new.registers) - set(old.registers))
removed_registers = sorted(set(old.registers) - set(new.registers))
renamed_registers = sorted(base for base in set(new.registers) & set(old.registers) if new.registers[base] != old.registers[base])
changed = []
unproven = []
unsupported = []
# An endpoint whose net was matched to another released net of the same function has a
# different key from its released counterpart, so differing keys get a proof of their own.
for end, (role, key, net) in sorted(new_ends.items()):
    kind, base, pin = end
    if kind == "register" and base in added_registers:
        if role == "data":
            changed.append(end)
        continue
    if end not in old_ends:
        unsupported.append(f"{kind} {base} {pin}: not in the released netlist")
        continue
    flipped = role == "data" and kind == "register" and polarity(new.registers[base]) != polarity(old.registers[base])
    if flipped or old_ends[end][1] != key and not release.same_function(net, old_ends[end][2]):
        if role == "control":
            unsupported.append(f"{kind} {base} {pin}: clock or clear changed")
        elif not flipped and new_values.get(net) is not None and new_values.get(net) == release.values.get(old_ends[end][2]):
            unproven.append(end)
            if args.unproven == "patch":
                changed.append(end)
        else:
            changed.append(end)
for end in sorted(set(old_ends) - set(new_ends)):
    kind, base, pin = end
    if kind == "register" and base in removed_registers:
        continue
    unsupported.append(f"{kind} {base} {pin}: not in the new netlist")
if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
    unsupported.append("ports differ")
release.solver.close()


# RELEASED LAYOUT
# Register names match once the suffix is taken off. Ports reach the logic through a port
# buffer, and the logic reaches an output port through one.
def routed_register(base):
    if base not in routed.registers:
        sys.exit(f"eco cones: register {base} is not in the routed netlist")
    return routed.registers[base]


def routed_pin_net(instance, pin):
    if instance not in routed.instances:
        return None
    return routed.instances[instance][1].get(pin)


def routed_input(port):
    net = routed.net(port)
    loads = routed.loads.get(net, [])
    if len(loads) == 1 and kind_of(routed.instances[loads[0][0]][0]) == "buffer":
        master = routed.instances[loads[0][0]][0]
        return routed_pin_net(loads[0][0], outputs_of(cells[master])[0])
    return net


def routed_output_pin(port):
    net = routed.net(port)
    if net not in routed.driver or not routed.driver[net][0]:
        sys.exit(f"eco cones: output port {port} has no driver in the routed netlist")
    name, _ = routed.driver[net]
    master = routed.instances[name][0]
    if kind_of(master) != "buffer":
        sys.exit(f"eco cones: output port {port} is driven by {master} {name}, not by a port buffer")
    return name, inputs_of(cells[master])[0]


# The routed layout is matched on the new cones of the changed endpoints only.
cone_nets = set()
stack = [new.net(new_ends[end][2]) for end in changed]
for base in added_registers:
    master, pins = new.instances[new.registers[base]]
    stack += [new.net(net) for pin, net in pins.items() if cells[master].pin_direction(pin) == "input"]
while stack:
    net = stack.pop()
    if net in cone_nets:
        continue
    cone_nets.add(net)
    origin, reads = new.origin(net)
    if origin[0] in ("gate", "buffer"):
        stack.extend(reads)
layout = Matching(routed)
layout.run([net for net in new_order if net in cone_nets])
layout.solver.close()


def routed_net_of(routed_net):
    origin, _ = routed.origin(routed_net)
    if origin[0] == "constant":
        return ("tie", origin[1])
    if origin[0] == "port":
        return ("db", routed_input(origin[1]))
    return ("db", routed_net)


# PATCH
# Each net of a new cone becomes a reference: a net of the layout, a new net, or a constant.
# Gates are copied only where the layout holds no net of the same function.
prefix = args.prefix
new_cells = []
references = {}
reused = set()


def reference(net):
    net = new.net(net)
    stack = [net]
    while stack:
        current = stack[-1]
        if current in references:
            stack.pop()
            continue
        origin, reads = new.origin(current)
        result = None
        if origin[0] == "constant":
            result = ("tie", origin[1])
        elif origin[0] == "port":
            result = ("db", routed_input(origin[1]))
        elif origin[0] == "macro":
            result = ("db", routed_pin_net(origin[1], origin[2]))
        elif origin[0] == "register":
            base, pin = origin[1], origin[2]
            if base in added_registers:
                result = ("new", prefix + current)
            else:
                result = ("db", routed_pin_net(routed_register(base), pin))
        elif origin[0] == "undriven":
            sys.exit(f"eco cones: net {current} of the new netlist has no driver")
        elif current in layout.matched:
            result = routed_net_of(layout.matched[current])
            if result[0] == "db":
                reused.add(result[1])
        if result is None:
            missing = [read for read in reads if read not in references]
            if missing:
                stack.extend(missing)
                continue
            if origin[0] == "buffer":
                result = references[reads[0]]
            else:
                name, pin = origin[1], origin[2]
                master, pins = new.instances[name]
                result = ("new", prefix + current)
                connections = [(input_pin, references[new.net(pins[input_pin])]) for input_pin in inputs_of(cells[master]) if input_pin in pins]
                connections.append((pin, result))
                new_cells.append((prefix + name, master, connections))
        if result[0] == "db" and not result[1]:
            sys.exit(f"eco cones: net {current} has no counterpart in the routed netlist")
        references[current] = result
        stack.pop()
    return references[net]


rewires = []
for kind, base, pin in changed:
    if kind == "register":
        source = new.instances[new.registers[base]][1].get(pin)
    elif kind == "macro":
        source = new.instances[base][1].get(pin)
    else:
        source = new.net(base)
    target = reference(source) if source else ("tie", "0")
    if kind == "register" and base in added_registers:
        continue
    if kind == "register":
        rewires.append((routed_register(base), pin, target))
    elif kind == "macro":
        rewires.append((base, pin, target))
    else:
        rewires.append((*routed_output_pin(base), target))


# NEW REGISTERS
# A new register goes onto a spare flop where one shares its clock and clear, so each comes
# with the released registers whose clock and clear cones equal its own.
def control_key(netlist, keys, name):
    master, pins = netlist.instances[name]
    return tuple(sorted((pin, key_of(netlist, keys, net)) for pin, net in pins.items() if pin in cells[master].control))


control_class = defaultdict(list)
for base, name in old.registers.items():
    if old.instances[name][0].startswith("sg13g2_slgcp"):
        continue
    control_class[control_key(old, old_keys, name)].append(routed_register(base))
registers = []
for base in added_registers:
    name = new.registers[base]
    master, pins = new.instances[name]
    if master.startswith("sg13g2_slgcp"):
        unsupported.append(f"clock gate {name}: new clock gates are not patched")
        continue
    peers = control_class.get(control_key(new, new_keys, name), [])
    if not peers:
        unsupported.append(f"register {name}: no released register shares its clock and clear")
    data = [(pin, reference(net)) for pin, net in pins.items()
            if cells[master].pin_direction(pin) == "input" and pin not in cells[master].control]
    outputs = [(pin, ("new", prefix + new.net(net))) for pin, net in pins.items() if cells[master].pin_direction(pin) == "output"]
    registers.append((name, master, data, outputs, sorted(peers)))

renames = []
for base in renamed_registers:
    name = new.registers[base]
    master, pins = new.instances[name]
    outputs = [(pin, prefix + new.net(net)) for pin, net in pins.items() if cells[master].pin_direction(pin) == "output"]
    renames.append((routed_register(base), name, outputs))


# OUTPUT
def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    return "{" + str(value) + "}"


def tcl_list(name, items):
    return f"set {name} {{\n" + "".join(f"  {tcl(item)}\n" for item in items) + "}\n"


with open(args.patch, "w") as patch:
    patch.write(f"set eco_prefix {tcl(prefix)}\n")
    patch.write(tcl_list("eco_cells", new_cells))
    patch.write(tcl_list("eco_rewires", rewires))
    patch.write(tcl_list("eco_registers", registers))
    patch.write(tcl_list("eco_renames", renames))
    patch.write(tcl_list("eco_removed", [routed_register(base) for base in removed_registers]))
    patch.write(tcl_list("eco_unsupported", unsupported))

counts = defaultdict(int)
for kind, _, _ in changed:
    counts[kind] += 1
masters = defaultdict(int)
for _, master, _ in new_cells:
    masters[master] += 1
ties = sum(1 for _, _, connections in new_cells for _, target in connections if target[0] == "tie")
ties += sum(1 for _, _, target in rewires if target[0] == "tie")
structural = sum(1 for net in release.matched if new.origin(net)[0][0] == "gate") - release.proved
with open(args.report, "w") as report:
    report.write(f"released netlist {args.old}: {len(old.instances)} cells, {len(old.registers)} registers\n")
    report.write(f"new netlist {args.new}: {len(new.instances)} cells, {len(new.registers)} registers\n")
    report.write(f"new gate outputs matched to the released synthesis {structural} by structure, {release.proved} by proof; "
                 f"{release.exhaustive} proofs by trying every value, solver answers "
                 + ", ".join(f"{answer} {count}" for answer, count in release.solver.queries.items()) + "\n")
    report.write(f"nets of the changed cones {len(cone_nets)}, matched to the routed layout {len(layout.matched)} "
                 f"({layout.proved} by proof)\n")
    report.write(f"endpoints compared {len(new_ends)}, changed {len(changed)} "
                 f"(register and clock gate inputs {counts['register']}, macro inputs {counts['macro']}, output ports {counts['port']})\n")
    report.write(f"endpoints that agree on every pattern but were not proved equal {len(unproven)}, "
                 + ("patched" if args.unproven == "patch" else "kept as released") + "\n")
    report.write(f"registers added {len(added_registers)}, removed {len(removed_registers)}, renamed {len(renamed_registers)}\n")
    report.write(f"patch: {len(new_cells)} gates copied, {len(reused)} nets of the layout reused, {len(rewires)} inputs rewired, "
                 f"{ties} inputs tied\n")
    report.write(f"unsupported changes {len(unsupported)}\n")
    for item in unsupported:
        report.write(f"  {item}\n")
    report.write(f"time {time.time() - started:.0f} s\n")
    report.write("\nchanged endpoints\n")
    for kind, base, pin in changed:
        report.write(f"  {kind:8} {base} {pin}\n")
    report.write("\nendpoints not proved\n")
    for kind, base, pin in unproven:
        report.write(f"  {kind:8} {base} {pin}\n")
    report.write("\nadded registers\n")
    for base in added_registers:
        report.write(f"  {new.registers[base]}\n")
    report.write("\nremoved registers\n")
    for base in removed_registers:
        report.write(f"  {old.registers[base]}\n")
    report.write("\nrenamed registers\n")
    for base in renamed_registers:
        report.write(f"  {old.registers[base]} -> {new.registers[base]}\n")
    report.write("\ncopied gates by cell\n")
    for master, count in sorted(masters.items()):
        report.write(f"  {master:24} {count}\n")

print(f"eco cones: {len(changed)} endpoints changed, {len(added_registers)} registers added, {len(removed_registers)} removed, "
      f"{len(renamed_registers)} renamed, {len(new_cells)} gates to copy, {len(unsupported)} unsupported changes")
sys.exit(1 if unsupported else 0)
