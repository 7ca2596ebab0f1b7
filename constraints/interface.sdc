# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# CLK_CORE INTERFACE
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_edge -min 0.0 $adc_inputs
set_input_delay {*}$core_edge -max 3.7 $adc_inputs

set agc_outputs [get_ports {agc_gain[*]}]
set_output_delay {*}$core_edge -min 0.0 $agc_outputs
set_output_delay {*}$core_edge -max 4.6 $agc_outputs

set video_outputs [get_ports {bb_i[*] bb_q[*] bb_valid vid_data[*] vid_valid vid_hs vid_vs}]
set_output_delay {*}$core_edge -min 0.0 $video_outputs
set_output_delay {*}$core_edge -max 4.2 $video_outputs

# CLK_HOST INTERFACE
set host_edge [at_mean_arrival clk_host]

set host_inputs [get_ports {host_req host_we host_addr[*] host_wdata[*]}]
set_input_delay {*}$host_edge -min 0.0 $host_inputs
set_input_delay {*}$host_edge -max 10.0 $host_inputs

set host_outputs [get_ports {host_ack host_rdata[*] host_irq}]
set_output_delay {*}$host_edge -min 0.0 $host_outputs
set_output_delay {*}$host_edge -max 10.0 $host_outputs

# SCAN PORTS
# Chain 7 is the clk_host chain, so its ports are timed on that clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
set_input_delay {*}$core_edge -max $scan_port_delay $core_scan_inputs
set_output_delay {*}$core_edge -min 0.0 $core_scan_outputs
set_output_delay {*}$core_edge -max $scan_port_delay $core_scan_outputs
set_input_delay {*}$host_edge -min 0.0 [get_ports {scan_in[7]}]
set_input_delay {*}$host_edge -max $scan_port_delay [get_ports {scan_in[7]}]
set_output_delay {*}$host_edge -min 0.0 [get_ports {scan_out[7]}]
set_output_delay {*}$host_edge -max $scan_port_delay [get_ports {scan_out[7]}]

# CLOCK DOMAIN CROSSINGS
# Every path between the two clocks ends in a two-flop synchronizer or in data that the
# handshake holds still until a synchronized level qualifies it. Bound each such path to
# one core period less margin instead of cutting it, so a long detour is still caught.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_host] -to [get_clocks clk_core]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_host]
# Hold between unrelated clocks has no meaning, and the synchronizers absorb any overlap.
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_host]

# RESETS
# rst_core_n is asserted and released through two clk_core flops, and rst_host_n is asserted
# at once and released through two clk_host flops. In test mode both pins drive their domain
# directly, so bound them from the pin. The zero input delay only gives the pins an arrival,
# so that the bound applies.
set_input_delay {*}$core_edge 0.0 [get_ports rst_core_n]
set_input_delay {*}$host_edge 0.0 [get_ports rst_host_n]
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_host_n}]
# The resets have no clock of their own, so no hold relation exists at the pins.
set_false_path -hold -from [get_ports {rst_core_n rst_host_n}]
