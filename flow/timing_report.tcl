source flow/setup.tcl

# MODE TIMING
# The database is timed here under one sign-off mode's constraints, at the slow corner for
# setup and the fast corner for hold, with parasitics estimated from the placement.
estimate_parasitics -placement
set prefix $::env(REPORT_DIR)/$::env(REPORT_NAME)
report_worst_slack -max -digits 3 > $prefix.wns.rpt
report_tns -digits 3 >> $prefix.wns.rpt
report_worst_slack -min -digits 3 >> $prefix.wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 3 -format end -digits 3 > $prefix.ends.rpt
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $prefix.ends.rpt
