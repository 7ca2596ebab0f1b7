source flow/setup.tcl

# CLOCK TREES
# Skew and insertion delay of both trees on the routed layout, one corner per session, with
# the parasitics that the final stage extracted. Timing sees them only once read from the SPEF.
set corner $::env(CORNER)
read_spef $::env(STAGE_DIR)/8_final.spef
set_propagated_clock [all_clocks]
set report $::env(REPORT_DIR)/clock_$corner.rpt
report_clock_skew -digits 3 > $report
report_clock_latency -digits 3 >> $report

