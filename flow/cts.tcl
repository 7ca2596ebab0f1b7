source flow/setup.tcl

# CLOCK TREES
# The library limits every fanout to 8, which binds the leaves of the tree as well. The skew
# bound makes the tree delay the SRAM clock pins to the insertion delay of the flops. Without
# it the SRAMs were clocked about 0.5 ns ahead of them.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
set_propagated_clock [all_clocks]

# PORT BUDGETS ON THE TREE
# The port delays are read again once the tree exists, so that they count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_strict_sdc $::env(FLOW_SDC)

# REPAIR
estimate_parasitics -placement
repair_clock_nets
detailed_placement
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# REPORTS
set reports $::env(REPORT_DIR)
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_worst_slack -max -digits 3 > $reports/cts_wns.rpt
report_worst_slack -min -digits 3 >> $reports/cts_wns.rpt
report_checks -path_delay max -group_path_count 10 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/cts_hold.rpt

save_stage 6_cts
