+define+FUNCTIONAL
tb/cells/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
rtl/vif_trap_pkg.sv
rtl/vif_clock_gate.sv
rtl/vif_sram_1024x32.sv
rtl/vif_sram_1024x16.sv
rtl/vif_sram_512x32.sv
rtl/vif_store.sv
rtl/vif_trn.sv
tb/units/trn_tb.sv
