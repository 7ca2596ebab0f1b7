# SETTINGS
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES
# The cell library comes first, because it sets the time unit, and the SRAM views follow.
read_liberty -dont_use $::env(SYNTH_DONT_USE) $::env(SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy $::env(UNIT_MODULES)
read_rtl -top $top {*}$::env(RTL_FILES)
link_design $top

# The clock gate wrappers stay whole, so that no gate is dropped or merged even where its
# enable is constant from reset on.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(FLOW_SDC)

# SYNTHESIS
synthesize -effort high -stages $out/stages
report_results
write_netlist -flat -paths $out/$top.v
write_cell_counts -netlist $out/$top.v -top $top $out/cell_counts.txt
report_checks -path_count 20 -digits 3 > $out/timing.rpt
report_cell_usage > $out/cell_usage.rpt
