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
# and fix their hold at the functional periods. The sign-off modes fix them by case analysis.
# Both are static for a whole test, so they get a short budget that leaves the scan enable
# and reset trees most of the period.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_input_delay {*}$core_edge -max 1.0 $test_inputs
