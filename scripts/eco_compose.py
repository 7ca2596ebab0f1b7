import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Netlist of the change: the released synthesis with the instances of the "
                                 "changed modules taken from the synthesis of the changed RTL.")
parser.add_argument("--old", required=True, help="netlist of the released synthesis")
parser.add_argument("--new", required=True, help="netlist of the synthesis of the changed RTL")
parser.add_argument("--patches", nargs="+", required=True, help="patches of the change")
parser.add_argument("--top-rtl", required=True, help="RTL of the top module, which instantiates the units")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_CELLS = re.compile(r"sg13g2_(buf|inv)_\d+$")


def fail(message):
    sys.exit(f"eco compose: {message}")


# SCOPE
# One module a file, so a changed RTL file names a changed module, and the top's instances of it
# are the scope. A changed module below the top level is not supported.
modules = set()
for patch in args.patches:
    for line in open(patch):
        match = re.match(r"^\+\+\+ b/rtl/(\w+)\.sv", line)
        if match:
            modules.add(match[1])
top_text = open(args.top_rtl).read()
top_module = re.search(r"^module\s+(\w+)", top_text, re.M)[1]
instances = sorted(name for kind, name in re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", top_text, re.M | re.S)
                   if kind in modules)
unplaced = sorted(module for module in modules
                  if module != top_module and not re.search(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", top_text, re.M | re.S)
                  and not re.search(rf"^\s*package\s+{module}\b", open(f"rtl/{module}.sv").read(), re.M))
if top_module in modules:
    fail(f"the top module {top_module} changed")
if unplaced:
    fail(f"changed modules not instantiated in the top: {' '.join(unplaced)}")
if not instances:
    fail("the patches change no instantiated module")
prefixes = tuple(f"{name}." for name in instances)


# NETLISTS
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        self.head = text[:text.index(";") + 1]
        self.declarations = []
        self.wires = set()
        self.cells = {}
        self.order = []
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement:
                continue
            if re.match(r"^(input|output|inout|wire)\b", statement):
                self.declarations.append(statement + ";")
                if statement.startswith("wire"):
                    self.wires.add(statement.split(None, 1)[1].strip())
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"{path}: cannot read {statement[:80]!r}")
            master, name = match[1], match[2].lstrip("\\")
            pins = [(pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match[3], re.S)]
            self.cells[name] = (master, pins)
            self.order.append(name)
        self.driver = {}
        self.readers = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins:
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))


def inside(name):
    return name.startswith(prefixes)


def register(master):
    return "_df" in master or master.startswith("sg13g2_sdf")


def base(name):
    return name.split("$")[0]


old = Netlist(args.old)
new = Netlist(args.new)


signatures = {}


def signature(netlist, net, depth=0):
    """Source of a net outside the scope, through buffers and inverters to a register, a port or
    a few levels of gates, with its polarity. None when the scope drives it."""
    if (id(netlist), net) not in signatures:
        signatures[(id(netlist), net)] = trace_source(netlist, net, depth)
    return signatures[(id(netlist), net)]


def trace_source(netlist, net, depth):
    inverted = 0
    seen = 0
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if inside(name):
            return None
        if PASS_CELLS.match(master):
            inverted ^= "_inv_" in master
            net = dict(pins)["A"]
            seen += 1
            if seen > 64:
                fail(f"buffer chain without end at {net}")
            continue
        if register(master):
            return ("register", base(name), pin, inverted)
        if depth >= 6:
            return ("deep", net, "", inverted)
        inputs = tuple(sorted((input_pin, signature(netlist, input_net, depth + 1)) for input_pin, input_net in pins
                              if not (input_pin in OUTPUT_PINS or input_pin.startswith("A_DOUT"))))
        if any(key is None for _, key in inputs):
            return None
        # Drive strength does not change the function.
        return ("gate", re.sub(r"_\d+$", "", master), inputs, inverted)
    return ("source", net.strip(), "", inverted)


# OUTPUTS OF THE SCOPE
# A released cell outside the scope may read only registers of the scope, which keep their
# names, so their output nets are taken over by the new registers.
old_registers = {base(name): name for name, (master, _) in old.cells.items() if inside(name) and register(master)}
new_registers = {base(name): name for name, (master, _) in new.cells.items() if inside(name) and register(master)}
rename = {}
for name in old.order:
    if not inside(name):
        continue
    master, pins = old.cells[name]
    for pin, net in pins:
        if not (pin in OUTPUT_PINS or pin.startswith("A_DOUT")):
            continue
        if not any(not inside(reader) for reader, _ in old.readers.get(net, [])):
            continue
        if not register(master):
            fail(f"{net} leaves the scope from the gate {name}")
        if base(name) not in new_registers:
            fail(f"register {base(name)} is read outside the scope and has no successor")
        successor = new_registers[base(name)]
        if successor.split("$", 1)[-1] != name.split("$", 1)[-1]:
            fail(f"register {base(name)} changed its reset value or kind ({name} to {successor})")
        new_net = dict(new.cells[successor][1])[pin]
        rename[new_net] = net
for name in new.order:
    if inside(name):
        continue
    for pin, net in new.cells[name][1]:
        source = new.driver.get(net)
        if source and inside(source[0]) and net not in rename:
            fail(f"{name} reads {net} of the scope, which the released netlist does not read")

# INPUTS OF THE SCOPE
old_sources = defaultdict(list)
for net, (name, _) in old.driver.items():
    if inside(name):
        continue
    key = signature(old, net)
    if key and key[0] != "deep":
        used = any(inside(reader) for reader, _ in old.readers.get(net, []))
        old_sources[key].append((not used, net))
inverters = []
constants = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")
for name in new.order:
    if not inside(name):
        continue
    for pin, net in new.cells[name][1]:
        if net in rename or pin in OUTPUT_PINS or pin.startswith("A_DOUT") or constants.match(net):
            continue
        source = new.driver.get(net)
        if source and inside(source[0]):
            continue
        key = signature(new, net)
        if key is None or key[0] == "deep":
            fail(f"{name}.{pin} reads {net}, whose source outside the scope lies too deep to match")
        if key[0] == "source" and key[3] == 0:
            rename[net] = net
            continue
        if old_sources.get(key):
            rename[net] = sorted(old_sources[key])[0][1]
            continue
        flipped = key[:3] + (1 - key[3],)
        if not old_sources.get(flipped) and not (key[0] == "source" and key[3] == 1):
            fail(f"{name}.{pin} reads {net}, whose source {key[1]} the released netlist lacks")
        source_net = key[1] if key[0] == "source" else sorted(old_sources[flipped])[0][1]
        inverted_net = f"\\eco_compose_{len(inverters)} "
        inverters.append((source_net, inverted_net))
        rename[net] = inverted_net

# INTERNAL NETS
# Nets that only the scope drives and reads keep their names. A released net of the same name
# loses its driver with the released cells, unless a cell outside the scope still uses it.
kept = set()
for name in old.order:
    if not inside(name):
        kept.update(net for _, net in old.cells[name][1])
for name in new.order:
    if not inside(name):
        continue
    for _, net in new.cells[name][1]:
        if net in rename or constants.match(net):
            continue
        rename[net] = f"\\eco_compose.{net.lstrip(chr(92)).strip()} " if net in kept else net


# NETLIST
def spaced(net):
    """An escaped name ends at white space, so it takes a space before the next character."""
    net = net.strip()
    return f"{net} " if net.startswith("\\") else net


def cell_text(master, name, pins):
    lines = ",\n".join(f"    .{pin}({spaced(net)})" for pin, net in pins)
    escaped = f"\\{name} " if not re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else name
    return f"  {master} {escaped} (\n{lines}\n  );"


ports = {re.split(r"\s+", statement.rstrip(";").strip())[-1] for statement in old.declarations
         if not statement.startswith("wire")}
declared = {wire.strip() for wire in old.wires}


def undeclared(net):
    net = net.strip()
    if constants.match(net) or net in declared:
        return False
    return not (not net.startswith("\\") and re.sub(r"\[\d+\]$", "", net) in ports)


text = [old.head]
text += [f"  {statement[:-1].strip()}{' ' if statement[:-1].split()[-1].startswith(chr(92)) else ''};"
         for statement in old.declarations]
added_wires = sorted({net.strip() for net in list(rename.values()) + [net for _, net in inverters] if undeclared(net)})
text += [f"  wire {net} ;" for net in added_wires]
removed = 0
for name in old.order:
    if inside(name):
        removed += 1
        continue
    master, pins = old.cells[name]
    text.append(cell_text(master, name, pins))
copied = 0
for name in new.order:
    if not inside(name):
        continue
    master, pins = new.cells[name]
    text.append(cell_text(master, name, [(pin, rename.get(net, net)) for pin, net in pins]))
    copied += 1
for number, (source_net, inverted_net) in enumerate(inverters):
    text.append(cell_text("sg13g2_inv_1", f"eco_compose_inv_{number}", [("A", source_net), ("Y", inverted_net)]))
text.append("endmodule")
with open(args.out, "w") as file:
    file.write("\n".join(text) + "\n")

with open(args.report, "w") as report:
    report.write(f"changed modules {' '.join(sorted(modules))}, instances {' '.join(instances)}\n")
    report.write(f"released cells of the instances removed {removed}, cells of the new synthesis copied {copied}\n")
    report.write(f"register outputs taken over {sum(1 for net, target in rename.items() if target != net and target in old.driver)}, "
                 f"inverters added {len(inverters)}, wires added {len(added_wires)}\n")
print(open(args.report).read(), end="")
