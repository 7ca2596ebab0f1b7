# CLOCKS
# The timing views carry no uncertainty, no driver and no load, so that the chip applies its
# own to the arcs. A driver on a clock pin would be counted into every arc of the model.
create_clock -name clk_core -period 9.259 [get_ports clk_core]
create_clock -name clk_host -period 20.0 [get_ports clk_host]

# DERATES
# The arcs hold the block's own on-chip variation, as the block was signed off.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# scan_en and test_mode stay free, so that one view serves both modes and holds the scan and
# reset bypass arcs too.

# CLOCK DOMAIN CROSSINGS
# Every path between the two clocks ends in a two-flop synchronizer or in data that the
# handshake holds still until a synchronized level qualifies it. Each is bounded to one core
# period less margin, as in the sign-off modes.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any overlap.
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# RESETS
# rst_core_n is asserted and released through two clk_core flops, and rst_host_n is asserted
# at once and released through two clk_host flops. In test mode both pins drive their domain
# directly, so bound them from the pin.
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]
# The resets have no clock of their own, so no hold relation exists at the pins.
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
