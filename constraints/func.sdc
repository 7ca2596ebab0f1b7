# CLK_CORE
create_clock -name clk_core -period 9.259 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CLK_HOST
create_clock -name clk_host -period 20.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.6 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_host]

# MODE
# Functional mode holds the scan enable low, which selects the data pin of every scan flop
# and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in the path.
set_case_analysis 0 [get_ports test_mode]

# INTERFACES
# The scan ports carry no data in this mode. They keep a budget that fits the core period,
# so their paths stay timed.
set scan_port_delay 4.0
source [file join [file dirname [info script]] interface.sdc]
