# CLK_CORE
create_clock -name clk_core -period 9.259 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# CLK_HOST
create_clock -name clk_host -period 20.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.6 [get_clocks clk_host]
set_clock_uncertainty -hold 0.05 [get_clocks clk_host]

# INTERFACES
set scan_port_delay 4.0
source [file join [file dirname [info script]] interface.sdc]

# TEST CONTROLS
# scan_en and test_mode stay free here, so that placement and repair see the shift paths
# and fix their hold at the functional periods. test_mode is static for a whole test, and
# gets a short budget that leaves the reset trees most of the period. scan_en switches
# around each capture edge and keeps its shift-mode budget, with a delay on each clock, so
# that hold is repaired at every scan flop and clock gate and the crossing bounds are met as
# in shift mode.
set_input_delay {*}$core_edge -min 0.0 [get_ports test_mode]
set_input_delay {*}$core_edge -max 1.0 [get_ports test_mode]
set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]
set_input_delay {*}$core_edge -max 2.0 [get_ports scan_en]
set_input_delay {*}$host_edge -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$host_edge -max 2.0 -add_delay [get_ports scan_en]
