# CLK_CORE
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CLK_HOST
create_clock -name clk_host -period 40.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.6 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_host]

# MODE
# Shift mode holds the scan enable high, which selects the scan data pin of every scan flop
# and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes both resets straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# INTERFACES
set scan_port_delay 10.0
source [file join [file dirname [info script]] interface.sdc]
