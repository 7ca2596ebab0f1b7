source flow/setup.tcl
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)

# PARASITICS
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${top}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
}
