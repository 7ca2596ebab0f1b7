source flow/setup.tcl

# PINS OF RELEASE 1.2
# The block is a drop-in for release 1.2, so every signal pin keeps its layer, shape and place.
# The table is written from the frame of that layout. Its placer chose them within these edges:
# clk_core and rst_core_n on the south edge just east of the PLL keep-out, the ADC and IF
# amplifier pins on the west edge between 400 and 950 um, video and baseband on the east edge
# between 350 and 1000 um, and the host, scan and test pins on the south edge.
source flow/pin_places.tcl

save_stage 2_pins
