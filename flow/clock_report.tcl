source flow/setup.tcl

# CLOCK TREES
# Skew and insertion delay of both trees on the routed layout, one corner per session, with
# parasitics extracted from the wires.
set corner $::env(CORNER)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set_propagated_clock [all_clocks]
set report $::env(REPORT_DIR)/clock_$corner.rpt
report_clock_skew -digits 3 > $report
report_clock_latency -digits 3 >> $report

