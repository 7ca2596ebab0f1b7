#!/usr/bin/env python3
import argparse
import json
import re
import sys

# DERIVATION
# The floorplan specification, section Decoupling: a cycle's charge is drawn within its first
# 4 ns, the chip's grid delivers the mean current, and the block's own capacitance holds the
# charge above the mean. Half of the extracted wire capacitance lies against the opposite supply.
SUPPLY_V = 1.2
PERIOD_NS = 9.259
DRAW_NS = 4.0
WIRE_SHARE = 0.5
DECAP_FF = {"sg13g2_decap_8": 35.5, "sg13g2_decap_4": 17.9}

parser = argparse.ArgumentParser(description="Own droop of the block within a cycle, from the workload power and the routed decap.")
parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--limit-mv", type=float, default=60.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"droop: {message}")
    sys.exit(1)


# POWER AND WIRES
try:
    figures = json.load(open(args.report))["figures"]
except (OSError, ValueError, KeyError) as error:
    fail(f"no figures in {args.report}: {error}")
for name in ("power_mw", "wire_capacitance_typ_1p20V_25C_pf"):
    if not isinstance(figures.get(name), (int, float)) or figures[name] <= 0:
        fail(f"{args.report} gives no {name}")
power_mw = figures["power_mw"]
wire_pf = figures["wire_capacitance_typ_1p20V_25C_pf"]

# DECAP CELLS
counts = dict.fromkeys(DECAP_FF, 0)
in_components = False
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match and match.group(1) in counts:
                counts[match.group(1)] += 1
if not any(counts.values()):
    fail(f"no decap cell in {args.def_file}")
decap_pf = sum(counts[cell] * DECAP_FF[cell] for cell in counts) / 1000.0

# DROOP
charge_pc = power_mw / SUPPLY_V * PERIOD_NS
above_pc = charge_pc * (1.0 - DRAW_NS / PERIOD_NS)
own_pf = decap_pf + WIRE_SHARE * wire_pf
droop_mv = above_pc / own_pf * 1e3
needed_pf = above_pc / args.limit_mv * 1e3
verdict = "PASS" if droop_mv <= args.limit_mv else "FAIL"

lines = [
    f"power on the workload        {power_mw:.2f} mW",
    f"charge a cycle               {charge_pc:.1f} pC, {above_pc:.1f} pC above the mean within {DRAW_NS:.0f} ns",
    f"decap cells                  {counts['sg13g2_decap_8']} x decap_8, {counts['sg13g2_decap_4']} x decap_4, {decap_pf:.1f} pF",
    f"nets at rest                 {WIRE_SHARE * wire_pf:.1f} pF (half of {wire_pf:.1f} pF of wire)",
    f"own capacitance              {own_pf:.1f} pF, {needed_pf:.1f} pF needed for {args.limit_mv:.0f} mV",
    f"own droop                    {droop_mv:.1f} mV ({droop_mv / SUPPLY_V / 10:.2f}%)",
    f"DROOP {verdict} {droop_mv:.1f} mV against {args.limit_mv:.0f} mV",
]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if verdict == "PASS" else 1)
