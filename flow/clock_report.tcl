source flow/setup.tcl
source flow/parasitics.tcl

# CLOCK TREES
# Skew and insertion delay of both trees on the routed layout, one corner per session, with
# the corner's parasitics extracted from the wires.
set corner $::env(CORNER)
set_propagated_clock [all_clocks]
read_corner_parasitics $corner $::env(REPORT_DIR)/clock_$corner.spef
set report $::env(REPORT_DIR)/clock_$corner.rpt
report_clock_skew -digits 3 > $report
report_clock_latency -digits 3 >> $report
file delete $::env(REPORT_DIR)/clock_$corner.spef
