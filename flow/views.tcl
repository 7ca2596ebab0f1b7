source flow/setup.tcl
source flow/parasitics.tcl
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)

# PARASITICS
set_propagated_clock [all_clocks]
read_corner_parasitics $corner $views/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# CLOCK ARRIVALS
# The mean arrival of each clock at the registers turns the port budgets into delays at the
# block's pins for the chip's constraints.
source /opt/signoff/sdc.tcl
set arrivals [open $::env(REPORT_DIR)/views_arrival_$corner.txt w]
foreach clock {clk_core clk_host} {
  puts $arrivals [format "%s %.3f" $clock [mean_clock_arrival $clock]]
}
close $arrivals
