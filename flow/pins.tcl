source flow/setup.tcl

# CORE CLOCK AND RESET
# The video PLL in the south-west corner drives clk_core, so it and its reset enter on the
# south edge just east of the keep-out halo.
place_pin -pin_name clk_core -layer Metal2 -location {300 0} -force_to_die_boundary
place_pin -pin_name rst_core_n -layer Metal2 -location {310 0} -force_to_die_boundary

# WEST EDGE
# The ADC and the IF amplifier face the front end, between the keep-out and the SRAM row.
set_io_pin_constraint -pin_names [get_ports {adc_data[*] adc_valid agc_gain[*]}] -region left:400-950

# EAST EDGE
set_io_pin_constraint -pin_names [get_ports {bb_i[*] bb_q[*] bb_valid vid_data[*] vid_valid vid_hs vid_vs}] -region right:350-1000

# SOUTH EDGE
set south_ports [get_ports {host_* clk_host rst_host_n scan_en test_mode scan_in[*] scan_out[*]}]
set_io_pin_constraint -pin_names $south_ports -region bottom:330-1750

place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20

save_stage 2_pins
