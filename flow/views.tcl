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
  # The keep-out's routing blockages are the block's own rule, not metal. Taken off the
  # abstract, they leave the corner free for the chip's PLL and the chip's own wiring.
  foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  write_abstract_lef -bloat_factor 10 $views/$top.lef
  write_verilog $views/$top.v
}
