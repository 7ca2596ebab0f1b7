# REPAIR ON EXTRACTED PARASITICS
# The repairs before routing work on estimated parasitics, so the routed design is repaired
# once more on parasitics extracted with the rules that sign-off uses.
repair_routed_timing -hold_margin 0.05 -extract_args [list -ext_model_file $::env(RCX_RULES)]
