source flow/setup.tcl

# FILL
# Plain fill closes the gaps that the decap step left, the ECO slots included.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# The database is written before extraction, which drops the router's patches.
write_verilog $::env(STAGE_DIR)/8_final.v
save_stage 8_final

# REPORTS
set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
# Timing takes the extracted wires only from a SPEF, so the file is written and read back
# into each corner. Without it the report timed the layout with no wires at all.
write_spef $::env(STAGE_DIR)/8_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(STAGE_DIR)/8_final.spef
}
check_antennas -report_file $reports/final_antennas.rpt
report_worst_slack -max -digits 3 > $reports/final_wns.rpt
report_worst_slack -min -digits 3 >> $reports/final_wns.rpt
report_tns -digits 3 >> $reports/final_wns.rpt
report_checks -path_delay max -group_path_count 3 -format end -digits 3 > $reports/final_ends.rpt
report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $reports/final_ends.rpt
report_design_area > $reports/final_area.rpt
