tb/cells/sg13g2_slgcp_1.v
rtl/vif_clock_gate.sv
rtl/vif_sync2.sv
rtl/vif_reset_sync.sv
rtl/vif_host.sv
rtl/vif_regs.sv
tb/units/reset_edges_tb.sv
