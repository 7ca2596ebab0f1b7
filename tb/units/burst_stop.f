+define+FUNCTIONAL
tb/cells/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
rtl/vif_trap_pkg.sv
rtl/vif_agc.sv
rtl/vif_biquad.sv
rtl/vif_clock_gate.sv
rtl/vif_cpll.sv
rtl/vif_demod.sv
rtl/vif_eq.sv
rtl/vif_eq_lane.sv
rtl/vif_farrow.sv
rtl/vif_hb1.sv
rtl/vif_hb2.sv
rtl/vif_host.sv
rtl/vif_interp.sv
rtl/vif_nco.sv
rtl/vif_regs.sv
rtl/vif_reset_sync.sv
rtl/vif_rot.sv
rtl/vif_sram_1024x16.sv
rtl/vif_sram_1024x32.sv
rtl/vif_sram_512x32.sv
rtl/vif_store.sv
rtl/vif_sync.sv
rtl/vif_sync2.sv
rtl/vif_trap.sv
rtl/vif_trn.sv
tb/units/burst_stop_tb.sv
