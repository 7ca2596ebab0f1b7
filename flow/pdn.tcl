source flow/setup.tcl

# SUPPLY NETS
# The SRAM array supply (VDDARRAY!) shares VDD, as the macros have no separate rail here.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails run along the rows and join the TopMetal1 straps, which carry the block's
# supply pins, through via stacks. Metal5 is kept for the SRAM grid below, because straps
# parallel to the rails leave the rails beside them without a connection (the grid builder
# finds no repair for those channels). Nothing is drawn on TopMetal2, which belongs to the chip.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0 -pitch 75.0 -offset 20.0 -spacing 6.0
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM GRID
# Metal5 straps cross the Metal4 supply pins of each SRAM (VDD!, VDDARRAY!, VSS!) and join the
# TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} -voltage_domains CORE -halo {10 10 10 10}
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0 -spacing 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 4_pdn
