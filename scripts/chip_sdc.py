#!/usr/bin/env python3
import argparse
import os
import textwrap

# MODES
# Periods, uncertainties, test controls and scan budgets of constraints/func.sdc and
# constraints/shift.sdc, which this script must follow. Functional mode holds scan_en low,
# and shift mode gives it a budget.
MODES = {
    "func": {"core_period": 9.259, "host_period": 20.0, "test_mode": 0, "scan_budget": 4.0, "scan_enable_budget": None},
    "shift": {"core_period": 40.0, "host_period": 40.0, "test_mode": 1, "scan_budget": 10.0, "scan_enable_budget": 2.0},
}

# PORT BUDGETS
# As signed off in constraints/interface.sdc: the outside share of each path in ns, counted
# from the mean arrival of its clock at the block's registers.
INPUTS = [
    ("clk_core", "{adc_data[*] adc_valid}", 3.7),
    ("clk_host", "{host_req host_we host_addr[*] host_wdata[*]}", 10.0),
]
OUTPUTS = [
    ("clk_core", "{agc_gain[*]}", 4.6),
    ("clk_core", "{bb_i[*] bb_q[*] bb_valid vid_data[*] vid_valid vid_hs vid_vs}", 4.2),
    ("clk_host", "{host_ack host_rdata[*] host_irq}", 10.0),
]
CORE_SCAN_INPUTS = "{" + " ".join(f"scan_in[{chain}]" for chain in range(7)) + "}"
CORE_SCAN_OUTPUTS = "{" + " ".join(f"scan_out[{chain}]" for chain in range(7)) + "}"


def read_arrivals(path):
    arrivals = {}
    with open(path) as text:
        for line in text:
            clock, value = line.split()
            arrivals[clock] = float(value)
    return arrivals


def port_lines(direction, clock, ports, budget, arrivals, add=False):
    # An input budget grows by the insertion delay and an output budget shrinks by it,
    # because the chip counts from the clock at the block's pin.
    command = f"set_{direction}_delay"
    sign = 1 if direction == "input" else -1
    maximum = budget + sign * arrivals[clock]
    minimum = sign * arrivals[clock]
    option = " -add_delay" if add else ""
    return [
        f"{command} -clock {clock} -max {maximum:.3f}{option} [get_ports {ports}]",
        f"{command} -clock {clock} -min {minimum:.3f}{option} [get_ports {ports}]",
    ]


def write_mode(path, mode, corner, arrivals):
    settings = MODES[mode]
    lines = [
        f"# Written by scripts/chip_sdc.py from the final layout at the {corner} corner; not edited by hand.",
        "",
        "# CLOCKS",
        "# clk_core comes from the chip's video PLL, which also clocks the ADC, and clk_host from the",
        "# host. Where the chip names these clocks otherwise, its own clocks take their place.",
        f"create_clock -name clk_core -period {settings['core_period']} [get_ports clk_core]",
        "set_clock_uncertainty -setup 0.3 [get_clocks clk_core]",
        "set_clock_uncertainty -hold 0.05 [get_clocks clk_core]",
        f"create_clock -name clk_host -period {settings['host_period']} [get_ports clk_host]",
        "set_clock_uncertainty -setup 0.6 [get_clocks clk_host]",
        "set_clock_uncertainty -hold 0.05 [get_clocks clk_host]",
        "",
        "# MODE",
    ]
    if mode == "func":
        lines += [
            "# Functional mode holds the scan enable low, which selects the data pin of every scan flop",
            "# and leaves each clock gate to its own enable.",
            "set_case_analysis 0 [get_ports scan_en]",
            "# Functional mode keeps the reset synchronizers in the path.",
            "set_case_analysis 0 [get_ports test_mode]",
        ]
    else:
        lines += [
            "# Shift mode takes both resets straight from their pins, past the synchronizers.",
            "set_case_analysis 1 [get_ports test_mode]",
        ]

    lines += [
        "",
        "# PORT BUDGETS",
    ]
    note = (
        "Each delay counts from the clock edge at the block's clock pin. The block was signed off "
        "against the mean clock arrival at its registers, which lies "
        + " and ".join(f"{arrivals[clock]:.3f} ns ({clock})" for clock in ("clk_core", "clk_host"))
        + f" after the pin at the {corner} corner. The insertion delay differs by corner, so each "
        "corner has its own file. Drivers, loads and derates are the chip's own."
    )
    lines += ["# " + line for line in textwrap.wrap(note, 92)]
    for clock, ports, budget in INPUTS:
        lines += port_lines("input", clock, ports, budget, arrivals)
    for clock, ports, budget in OUTPUTS:
        lines += port_lines("output", clock, ports, budget, arrivals)

    lines += ["", "# SCAN PORTS", "# Chain 7 is the clk_host chain, so its ports are timed on that clock."]
    if mode == "func":
        lines += ["# The scan ports carry no data in this mode. Their budget fits the core period, so they stay timed."]
    budget = settings["scan_budget"]
    lines += port_lines("input", "clk_core", CORE_SCAN_INPUTS, budget, arrivals)
    lines += port_lines("output", "clk_core", CORE_SCAN_OUTPUTS, budget, arrivals)
    lines += port_lines("input", "clk_host", "{scan_in[7]}", budget, arrivals)
    lines += port_lines("output", "clk_host", "{scan_out[7]}", budget, arrivals)

    budget = settings["scan_enable_budget"]
    if budget is not None:
        lines += [
            "",
            "# SCAN ENABLE",
            "# scan_en falls after the last shift edge and rises after the capture edge, so it is timed",
            "# on the test clocks, with a delay on each clock so that each scan flop and clock gate is",
            "# timed against its own. The crossing bounds below also apply from the delay on one clock to",
            "# the pins of the other, and leave scan_en this short budget.",
        ]
        lines += port_lines("input", "clk_core", "scan_en", budget, arrivals)
        lines += port_lines("input", "clk_host", "scan_en", budget, arrivals, add=True)

    lines += [
        "",
        "# CLOCK DOMAIN CROSSINGS",
        "# Every path between the two clocks ends in a two-flop synchronizer or in data that the",
        "# handshake holds still until a synchronized level qualifies it. Each is bounded to one core",
        "# period less margin instead of cut, so that a long detour is still caught.",
        "set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]",
        "set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]",
        "# Hold between unrelated clocks has no meaning, and the synchronizers absorb any overlap.",
        "set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]",
        "set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]",
        "",
        "# RESETS",
        "# rst_core_n is asserted and released through two clk_core flops, and rst_host_n is asserted",
        "# at once and released through two clk_host flops. In test mode both pins drive their domain",
        "# directly, so they are bounded from the pin.",
        "# The zero input delay only gives the pins an arrival, so that the bound applies.",
        "set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]",
        "set_input_delay -clock clk_host 0.0 [get_ports rst_host_n]",
        "set_max_delay 9.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]",
        "# The resets have no clock of their own, so no hold relation exists at the pins.",
        "set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]",
    ]
    with open(path, "w") as text:
        text.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the constraints of each mode at the block's pins for the chip.")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--arrivals", required=True, help="mean clock arrivals at the corner, one 'clock ns' a line")
    parser.add_argument("--out", required=True, help="folder of the views")
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    for mode in MODES:
        write_mode(os.path.join(args.out, f"{mode}_{args.corner}.sdc"), mode, args.corner, arrivals)


if __name__ == "__main__":
    main()
