# HOLD REPAIR OF THE ECO
# Without this option the hold repair also pads ends that already meet the margin. On a
# routed database with one failing end that added 33 cells and rerouted 70 nets.
lappend hold_repair_options -hold_missed_only
