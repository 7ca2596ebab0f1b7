#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

# KIT FILES
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
NETLIST = os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
MODELS = os.path.join(KIT, "libs.tech/ngspice/models/cornerMOSlv.lib")
SPICEINIT = os.path.join(KIT, "libs.tech/ngspice/.spiceinit")
LEF = os.path.join(FLOW_HOME, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")

CONDITIONS = {
    "typical": ("mos_tt", 1.20, 25),
    "slow": ("mos_ss", 1.08, 125),
    "fast": ("mos_ff", 1.32, -40),
}
FREQUENCIES = (1e7, 1e8, 1e9)  # points of "ac dec 1 1e7 1e9"
AGREEMENT = 0.01

# The cell netlist runs the quasi-static model, which has no channel resistance. The series
# resistance is therefore read from a copy of the cell with the kit's rfmode=1 switch (NQS
# channel and gate resistance), at 1 GHz where the gate leakage no longer adds to Re(Z).
# That switch also widens the charge width (dwq) for RF layouts, so its C is not used and
# its resistance reads about 13 % low at the typical condition.
DECK = """decap capacitance of {cell}, {condition}
.lib {models} {section}
.include {netlist}
.temp {temperature}

{rf_copy}

Vcell supply 0 DC {voltage} AC 1
Xcell {pins} {cell}
Vrf supply_rf 0 DC {voltage} AC 1
Xrf {rf_pins} {cell}_rf

.control
op
let leakage = -i(vcell)
echo leakage $&leakage
ac dec 1 1e7 1e9
let capacitance = imag(-i(vcell)) / (2 * pi * frequency)
let resistance = real(-1 / i(vrf))
echo capacitance $&capacitance
echo resistance $&resistance
.endc
.end
"""


# CELL VIEWS
def cell_area(cell):
    text = open(LEF).read()
    match = re.search(rf"^MACRO {re.escape(cell)}\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if not match:
        sys.exit(f"{LEF}: no MACRO {cell} with a SIZE line")
    return float(match.group(1)) * float(match.group(2))


def cell_netlist(cell):
    text = open(NETLIST).read().replace("\n+", " ")
    match = re.search(rf"^\.subckt {re.escape(cell)} ([^\n]*)\n(.*?)^\.ends", text, re.M | re.S | re.I)
    if not match:
        sys.exit(f"{NETLIST}: no subcircuit {cell}")
    ports = match.group(1).split()
    if sorted(ports) != ["VDD", "VSS"]:
        sys.exit(f"{cell}: ports {' '.join(ports)} are not VDD and VSS")
    devices = [line for line in match.group(2).splitlines() if line.lower().startswith("x")]
    if not devices:
        sys.exit(f"{NETLIST}: no devices in {cell}")
    rf_copy = "\n".join([f".subckt {cell}_rf {' '.join(ports)}"] + [line + " rfmode=1" for line in devices] + [".ends"])
    return ports, rf_copy


# SIMULATION
def simulate(cell, condition, ports, rf_copy):
    section, voltage, temperature = CONDITIONS[condition]
    nodes = {"VDD": "supply", "VSS": "0"}
    rf_nodes = {"VDD": "supply_rf", "VSS": "0"}
    deck = DECK.format(cell=cell, condition=condition, models=MODELS, section=section, netlist=NETLIST,
                       temperature=temperature, rf_copy=rf_copy, voltage=voltage,
                       pins=" ".join(nodes[port] for port in ports),
                       rf_pins=" ".join(rf_nodes[port] for port in ports))

    with tempfile.TemporaryDirectory(prefix="decap_") as folder:
        shutil.copy(SPICEINIT, os.path.join(folder, ".spiceinit"))
        with open(os.path.join(folder, "decap.sp"), "w") as handle:
            handle.write(deck)
        environment = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2")
        run = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=folder, env=environment,
                             capture_output=True, text=True)
    output = run.stdout + run.stderr
    errors = [line.strip() for line in output.splitlines() if re.search(r"error|abort|warning|unknown", line, re.I)]
    if run.returncode != 0 or errors:
        sys.exit(f"{cell} {condition}: ngspice failed (exit {run.returncode})\n" + "\n".join(errors[:10] or output.splitlines()[-10:]))

    values = {}
    for name, count in (("leakage", 1), ("capacitance", 3), ("resistance", 3)):
        match = re.search(rf"^{name} (.*)$", output, re.M)
        try:
            numbers = [float(word) for word in match.group(1).split()]
        except (AttributeError, ValueError):
            numbers = []
        if len(numbers) != count or not all(math.isfinite(number) and number > 0 for number in numbers):
            sys.exit(f"{cell} {condition}: no {count} positive values for {name} in the ngspice output")
        values[name] = numbers
    return values


# CHECKS AND TABLE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--corner", nargs="+", choices=list(CONDITIONS), default=list(CONDITIONS))
    args = parser.parse_args()

    if shutil.which("ngspice") is None:
        sys.exit("ngspice is not on PATH")
    for path in (NETLIST, MODELS, SPICEINIT, LEF):
        if not os.path.isfile(path):
            sys.exit(f"{path}: not found")

    views = {cell: (cell_area(cell), *cell_netlist(cell)) for cell in args.cells}

    print(f"{'cell':16} {'condition':9} {'C fF':>7} {'fF/um2':>7} {'ESR ohm':>8} {'leak nA':>8}")
    for cell, (area, ports, rf_copy) in views.items():
        for condition in args.corner:
            values = simulate(cell, condition, ports, rf_copy)
            low, capacitance, high = values["capacitance"]
            for other, frequency in ((low, FREQUENCIES[0]), (high, FREQUENCIES[2])):
                if abs(other / capacitance - 1) > AGREEMENT:
                    sys.exit(f"{cell} {condition}: C at {frequency:.0e} Hz is {other * 1e15:.2f} fF, "
                             f"not within 1 % of {capacitance * 1e15:.2f} fF at 100 MHz")
            femtofarads = capacitance * 1e15
            print(f"{cell:16} {condition:9} {femtofarads:7.2f} {femtofarads / area:7.3f} "
                  f"{values['resistance'][2]:8.1f} {values['leakage'][0] * 1e9:8.3f}")


if __name__ == "__main__":
    main()
