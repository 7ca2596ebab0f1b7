source flow/setup.tcl

# GLOBAL ROUTE
# Metal2 carries most pin access, so it gives up the most capacity to keep detailed routing
# out of the crowded rows.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
repair_antennas
check_placement

# DECOUPLING
source flow/decap.tcl
save_stage 7_decap

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $::env(REPORT_DIR)/route_drc.rpt

run_hook route
save_stage 7_route
