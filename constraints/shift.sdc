# CLK_CORE
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CLK_HOST
create_clock -name clk_host -period 40.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.6 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_host]

# MODE
# Shift mode takes both resets straight from their pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

# INTERFACES
set scan_port_delay 10.0
source [file join [file dirname [info script]] interface.sdc]

# SCAN ENABLE
# scan_en falls after the last shift edge and rises after the capture edge, so it is timed on
# the 40 ns test clocks, with a delay on each clock so that every scan flop and clock gate is
# timed against its own. From the delay on one clock to the pins of the other, the crossing
# bounds of 9.0 ns apply and bind first. The clock arrival, the enable tree and the setup time
# take up to about 6 ns of them at the slow corner, so scan_en gets 2.0 ns outside, not the
# 10 ns of the scan inputs.
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_edge -max 2.0 [get_ports scan_en]
set_input_delay {*}$host_edge -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$host_edge -max 2.0 -add_delay [get_ports scan_en]
